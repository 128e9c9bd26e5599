# Design setup

source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Read the slow corner
foreach vt $lib_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
