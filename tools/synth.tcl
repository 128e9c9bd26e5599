# Synthesis of sokolov_dll

# Read the run's settings from the make include
set top $::env(SYNTH_TOP)
set output $::env(SYNTH_NETLIST)
set platform $::env(PLATFORM_DIR)
set max_starts [expr {[info exists ::env(MAX_STARTS)] ? $::env(MAX_STARTS) : 2}]
set_thread_count $::env(THREADS)

# Load the slow corner, macros last
set vt_flavours {LVT RVT SLVT}
foreach vt $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Keep DFFHQx4 out so that every flop maps to DFFHQN, which has a scan twin
set_dont_use {DFFHQx4_ASAP7_75t_*}

# Keep registers as written, in their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
  set_keep_hierarchy -all
}

# Read the RTL
read_rtl -top $top -parameter MAX_STARTS=$max_starts {*}$::env(SYNTH_FILES)
link_design $top

# Keep the instantiated clock gates, also those always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx*"]

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# Build and report
synthesize -effort medium -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
report_design_area
report_wns
report_tns
write_netlist $output
