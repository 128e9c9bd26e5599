# Timing ECO on the routed database, in one mode

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(ECO_STAGE)
read_db $flow_dir/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Run the tool layer's hook, which names the checks that end the run
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, hold and limits on the extracted wires, routing each round again
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -design_args [list -slew_margin $eco_slew_margin]
set markers [finish_route]
puts "$stage: $markers markers left"
if {$markers == 0} { recheck_route_markers $stage $recheck_margin }

# Report the result on fresh parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

check_timed_endpoints $stage

# Save the stage
write_db $flow_dir/$::env(ECO_TO).odb
puts "$stage: saved $flow_dir/$::env(ECO_TO).odb"
