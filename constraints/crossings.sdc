# Clock-domain crossings

# Bound every synchronizer's first stage and leave its hold untimed. Gray
# pointers, fab_dl_up and the cross-domain resets enter the other domain only
# there, and 800 ps keeps the bits of a pointer within one fclk period.
set first_stages [get_pins {*first_stage*/D}]
foreach {source destination} {lclk fclk fclk lclk} {
  set_max_delay -ignore_clock_latency -from [get_clocks $source] -through $first_stages -to [get_clocks $destination] 800
  set_false_path -hold -from [get_clocks $source] -through $first_stages -to [get_clocks $destination]
}

# Bound the raw resets into their synchronizers. They are asynchronous at the
# pins, and the bound counts the 4000 ps that the port budget gives outside.
set_max_delay -ignore_clock_latency -from [get_ports {lrst_n frst_n}] -to $first_stages 4800
set_false_path -hold -from [get_ports {lrst_n frst_n}] -to $first_stages

# Bound the transmit queue's start and end markers, written on fclk and read
# on lclk only behind the synchronized write pointer, which holds them for two
# lclk cycles before they are used.
set markers [get_cells {u_transmit.*markers*}]
set_max_delay -ignore_clock_latency -from $markers -to [get_clocks lclk] 800
set_false_path -hold -from $markers -to [get_clocks lclk]

# Bound the ordering stamps of the receive queues, written on lclk and read on
# fclk only behind the synchronized header write pointer.
set stamps [get_cells {u_receive.*stamp_memory*}]
set_max_delay -ignore_clock_latency -from $stamps -to [get_clocks fclk] 800
set_false_path -hold -from $stamps -to [get_clocks fclk]

# The controllers sample scan_en on their raw clocks through a synchronizer.
# The bound counts the 4000 ps outside, which start at the reference
# register's clock arrival (about 500 ps behind the tree), and 1.5 ns for the
# scan_en tree, which runs from the west end to the controllers at the middle
# of the long edges. The controller waits eight raw cycles after the
# synchronized fall before the first capture pulse, which is the reason the
# fall is left untimed in capture.
set occ_stages [get_pins {u_lclk_occ.u_scan_en_sync.first_stage*/D u_fclk_occ.u_scan_en_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to $occ_stages 6000
set_false_path -hold -from [get_ports scan_en] -to $occ_stages

# The pulse counts are static test inputs. They are set before scan_en falls and
# read by the controllers only at the end of the wait, so they are only bounded,
# by the outside budget, the reference arrival and 800 ps from the west end.
set pulse_inputs [get_ports {test_lclk_pulses[*] test_fclk_pulses[*]}]
set_max_delay -ignore_clock_latency -from $pulse_inputs 5300
set_false_path -hold -from $pulse_inputs

# Scan ports carry data only in shift. In the other modes the chains still
# start at scan_in and end at scan_out, so those paths are bounded and their
# hold is left to the shift mode, which times them against tclk.
if {$sdc_mode ne "shift"} {
  set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 4800
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 4800
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
