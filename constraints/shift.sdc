# Scan shift mode

set sdc_mode shift
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Pass tclk through both clock controllers and leave scan_en free. The test
# mux select is a register of the controller, so it is held at its inner pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins {u_lclk_occ.u_test_mux.u_select/Y u_fclk_occ.u_test_mux.u_select/Y}]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
