# Wires of the hand-off DEF, extracted as a reader of that DEF gets them

set platform $::env(PLATFORM_DIR)
source $::env(EXTRACT_SETTINGS)

# Read the technology, the cells, the macros and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the kit's via resistance, which the technology LEF
# leaves out: the kit states it, in kilo-ohms, in its set_layer_rc -via lines
set rc_file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilo_ohms]} continue
  set layer [[ord::get_db_tech] findLayer $cut]
  if {$layer eq "NULL"} { error "extract: the kit's via $cut is not a layer of the technology" }
  $layer setResistance [expr {$kilo_ohms * 1000.0}]
  incr cuts
}
close $rc_file
if {!$cuts} { error "extract: no via resistance found in $platform/setRC.tcl" }
puts "extract: $cuts cut layers given the kit's via resistance"

# The kit has one set of extraction rules, which serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wires of $::env(EXTRACT_DEF) written to $::env(EXTRACT_SPEF)"
