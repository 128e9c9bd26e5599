# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)

# Read the views and the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Draw the macros, the pins and the cell density, without the supply mesh that would hide them
save_image -width 2000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
