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

# The kit has one set of extraction rules, which serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wires of $::env(EXTRACT_DEF) written to $::env(EXTRACT_SPEF)"
