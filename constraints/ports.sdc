# Port budgets

source /opt/signoff/sdc.tcl

set pipe_inputs [get_ports {pipe_rx_data[*] pipe_rx_datak[*] pipe_rx_valid[*] pipe_link_up}]
set pipe_outputs [get_ports {pipe_tx_data[*] pipe_tx_datak[*] pipe_link_down_req pipe_retrain_req}]
set fabric_inputs [get_ports {fab_tx_valid fab_tx_data[*] fab_tx_sop[*] fab_tx_sop_dw[*] fab_tx_eop[*] fab_tx_eop_dw[*] fab_rx_ready[*]}]
set fabric_outputs [get_ports {fab_tx_ready fab_tx_np_ready fab_rx_valid fab_rx_data[*] fab_rx_sop[*] fab_rx_eop[*] fab_rx_eop_dw[*] fab_rx_class[*] fab_rx_hdr[*] fab_dl_up}]
set test_inputs [get_ports {scan_en scan_in[*] test_lclk_pulses[*] test_fclk_pulses[*]}]
set test_outputs [get_ports {scan_out[*]}]

# PIPE and fabric against their own clocks, every port against tclk in shift
if {$sdc_mode eq "shift"} {
  set pipe_clock tclk
  set pipe_budget 4000
  set fabric_clock tclk
  set fabric_budget 4000
} else {
  set pipe_clock lclk
  set pipe_budget 350
  set fabric_clock fclk
  set fabric_budget 375
}

# PIPE on the south edge
set outside [at_mean_arrival $pipe_clock]
set_input_delay {*}$outside -max $pipe_budget $pipe_inputs
set_input_delay {*}$outside -min 0 $pipe_inputs
set_output_delay {*}$outside -max $pipe_budget $pipe_outputs
set_output_delay {*}$outside -min 0 $pipe_outputs

# Fabric streams on the north edge
set outside [at_mean_arrival $fabric_clock]
set_input_delay {*}$outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Test ports at the west end
set outside [at_mean_arrival tclk]
set_input_delay {*}$outside -max 4000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 4000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Resets are asynchronous at the pins, so they take the generic budget and a bound into their synchronizers
set reset_inputs [get_ports {lrst_n frst_n}]
set_input_delay {*}$outside -max 4000 $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs

