# Flow settings

# Libraries
set vt_flavours {R L SL}
set lib_flavours {RVT LVT SLVT}
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# Floorplan
set core_utilization 0.52
set core_aspect 4.5
set core_margin 2.16
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo 1.0

# Macro rows along the north edge
set macro_pin_channel 6.0
set macro_back_gap 2.16
set macro_tier_gap 0.48
set macro_group_gap 8.64
set macro_halo 1.0
set west_test_strip 12.96

# Pins
set pin_layer_long_edges M5
set pin_layer_ends M4
set pin_pitch_long_edges 0.144
set pin_pitch_ends 0.192

# Power grid
set rail_width 0.018
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set mesh_m8_width 1.6
set mesh_m8_pitch 10.8
set mesh_m9_width 1.6
set mesh_m9_pitch 21.6

# Scan
set scan_chain_count 16
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_plain_patterns {u_lclk_occ.* u_fclk_occ.* *first_stage*}

# Placement
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set placement_density 0.62
set occ_region_width 12.0
set occ_region_depth 8.1
