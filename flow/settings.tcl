# Flow settings

# Libraries
set vt_flavours {R L SL}
set lib_flavours {RVT LVT SLVT}
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# Floorplan
set core_utilization 0.52
set core_aspect 4.5
# The outline was fixed at RTL freeze: 460 rows, a core of 558.9 x 124.2 um.
# The later RTL mends added 0.3% of cell area, which would have grown the
# die past its 72,386 um2 to 565.65 x 129.06 um at 52%.
set core_rows 460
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

# The router reaches the pins of the 128-word register file on a west edge
# only through its supply stripes, which start 48 nm inside, so it always
# stands mirrored with its pins to the east
set mirrored_macro_masters {fakeregfile_128x64}

# Its columns also stand on a lattice of the vertical tracks' common pitch
# (36, 48, 64 and 80 nm), counted from the west end of the macro rows, where
# its pins route clean. Off the lattice the router lands vias on the pins
# from tracks that lie next to the ends of those stripes.
set macro_track_lattice 2.88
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
# The M8 mesh at 5.4 um doubles the M5 to M8 stacks, which the five-row limit on
# their M6 landings made the largest part of the drop at the SRAMs
set mesh_m8_pitch 5.4
set mesh_m9_width 1.6
set mesh_m9_pitch 21.6
set stack_rows 5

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

# Clock trees
set clock_estimate_layer M5
set clock_pin_buffer BUFx12f_ASAP7_75t_SL
set pin_buffer_inset 3.0

# Each domain's distribution: taps in 16 columns of 34.9 um and two rows,
# fed over a balanced trunk from the controller. The nodes at these spans of
# columns drive each half through a buffer of their own, the root's beside
# the controller, and each column feeds each row through a row buffer.
# A buffered half longer than the reach (in um) gets repeaters along it.
# Timed on wires extracted from the final DEF by openroad, which gives the
# widened trunk wires the default width's resistance (about 12 ohm/um on M6
# and M7), buffers at spans 16 and 8 alone left the 190 um root halves and
# the row buffers 120 um from their node at up to 124 ps of clock slew,
# against the SDC's 80 ps.
set clock_tap_columns 16
set clock_tap_rows 2
set clock_sparse_column 12
set clock_trunk_buffers {16 BUFx24_ASAP7_75t_SL 8 BUFx24_ASAP7_75t_SL 4 BUFx24_ASAP7_75t_SL}
set clock_trunk_reach 100
set clock_row_buffer BUFx24_ASAP7_75t_SL
# On the flow's own extraction, a row buffer that fed 12 taps left two of
# them at 80.4 ps of clock slew, and one that fed 10 left a tap at 80.1 ps
# against the 80 ps limit; 9 taps read at most 69.5 ps in func at SS and FF
# in a trial build
set clock_row_fanout 9

# The pieces of the root halves (about 96 um each) and the nets of the
# eight-column nodes (about 70 um) run on M6 and M7, drawn widened
set clock_wide_spans {16 8}
set clock_trunk_layers M6-M7
# The kit's next width after the minimum, 0.16 um, with its own spacing
set clock_trunk_width {M1:M5 *1 M6:M7 0.16 M8:Pad *1}
set clock_trunk_spacing {M1:M5 *1 M6:M7 0.072 M8:Pad *1}

# Taps and leaves: each tap drives at most 14 leaf buffers or gate copies,
# each leaf buffer at most 24 registers and each gate copy at most 12,
# which brings the gate's slower edge near the leaf buffer's
set clock_tap_buffer BUFx24_ASAP7_75t_SL
set clock_tap_fanout 14
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_size 24
set clock_gate_copy ICGx5_ASAP7_75t_SL
set clock_gate_size 12
set clock_gate_weight 1

# Port registers: each domain's ports by name, and the margin, as a share
# of the period, that a leaf's earliest port register may stand ahead of
# their mean at SS before it gets a buffer ahead of it. Sign-off allows 5%.
set clock_port_patterns {lclk pipe_* fclk fab_*}
set clock_port_margin 0.025
set clock_port_buffer BUFx4f_ASAP7_75t_SL
set clock_port_rounds 3

# tclk runs about 280 um from its pin to the controllers
set tclk_repeater BUFx24_ASAP7_75t_SL
set tclk_repeater_reach 140

# Macros clock ahead of the registers, for their input hold. Each clock
# pin starts at the first lead, and then takes the lead that its own
# inputs' hold asks for (the inputs that it clocks by name), within the
# limit and their setup slack; a change under the step keeps the first feed.
set macro_clock_pins {clk wclk rclk}
set macro_clock_inputs {clk * wclk w* rclk r*}
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_lead 40
set macro_hold_aim 15
set macro_setup_aim 60
set macro_lead_limit 90
set macro_lead_step 5
set macro_buffer_delay 25
set macro_feed_reach 80
set controller_gate ICGx2_ASAP7_75t_SL

# Repair
set setup_margin 10
set hold_margin 5

# Routing
set route_setup_margin 5
set route_slew_margin 15
set route_iterations 64
set route_rework_rounds 2
# Margin in um around the router's last markers, checked again once they are mended
set recheck_margin 5.0

# Timing ECO
set eco_rounds 3
# Setup to aim for. At 10 the designed clock distribution's first layout
# read +12.4 ps at SS (func and capture), against +14.9 ps on release 1.0's
# layout, on an fclk path into a receive queue's read address; at 20 it
# read +34.3 ps.
set eco_setup_margin 20
set eco_slew_margin 10
# Hold to aim for in the shift round at the fast corner alone: the later
# rounds and fill took 5.7 ps of it on the layout before (+4.9 to -0.8 ps)
set eco_fast_hold_margin 12

# Fill
# Decap cells come first: up to 11 sites wide, they take the gaps in about a
# quarter of the instances that one-site fillers need. The database that
# sign-off reads fell from 467 to 295 MB, so that its timing sessions, which
# it runs side by side only as their estimated memory allows, fit three at a
# time instead of one.
set filler_masters {DECAPx10_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_R DECAPx6_ASAP7_75t_L DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_R DECAPx4_ASAP7_75t_L DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_R DECAPx2_ASAP7_75t_L DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_R DECAPx1_ASAP7_75t_L DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
