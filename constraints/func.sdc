# Functional mode

set sdc_mode func
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Hold the clock controllers in functional mode. Their registers stay in
# reset while test_mode is low, so the test mux select is held at its inner pin.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins {u_lclk_occ.u_test_mux.u_select/Y u_fclk_occ.u_test_mux.u_select/Y}]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
