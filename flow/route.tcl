# Routing

source [file join [file dirname [info script]] setup.tcl]

# Read the clock trees and time them as built
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Run the tool layer's hook, which names the checks that end the run
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }

# Route signals on M2 to M7, with M1 for pin access, and clocks from M4 up
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route globally and repair on the global routes
global_route -congestion_report_file $flow_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $flow_dir/5_1_grt.odb
puts "route: saved $flow_dir/5_1_grt.odb"

# Route in detail
detailed_route -output_drc $flow_dir/5_route_drc.rpt -droute_end_iter $route_iterations
set markers [route_finish]
puts "route: $markers markers left after the detailed route"
set markers [rework_route_markers route $markers $route_rework_rounds]
if {$markers == 0} { recheck_route_markers route $recheck_margin }
check_antennas

# Stop on any endpoint left untimed
check_timed_endpoints route

# Save the stage
write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
puts "route: saved $flow_dir/5_route.odb and .def"
