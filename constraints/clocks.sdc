# Clocks and environment

# Create the three clocks on their ports
create_clock -name lclk -period 1000 [get_ports lclk]
create_clock -name fclk -period 833 [get_ports fclk]
create_clock -name tclk -period 10000 [get_ports tclk]

# Set uncertainties
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -setup 25 [get_clocks fclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 10 [get_clocks {lclk fclk tclk}]

# Keep clock edges sharp on every pin of the trees
set_max_transition -clock_path 80 [get_clocks {lclk fclk tclk}]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros more because their Liberty is a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# Drive every input and load every output as the neighbours do. The
# block's own timing views leave the driver out, since the top times the
# real one.
if {![info exists sdc_timing_model] || !$sdc_timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
