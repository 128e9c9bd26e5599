# At-speed capture mode

set sdc_mode capture
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Select each controller's pulse gate and hold scan_en low. The controller
# moves its test mux select only while both gates are closed, so the pulse
# side is held at the inner pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins {u_lclk_occ.u_test_mux.u_select/Y u_fclk_occ.u_test_mux.u_select/Y}]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
