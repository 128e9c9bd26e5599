# Timing ECO on the routed database, in one mode, at one corner or both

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

# Repair setup, hold and limits on the extracted wires, routing each round
# again. A session of the fast corner alone aims higher for hold, for what the
# later rounds and fill take, and keeps the port buffers as they are, so that
# hold is mended at the loads: a port buffer that it had slowed was sized up
# again by the functional round, for its other loads, and the miss came back.
set stage_hold_margin [expr {$corners eq "fast" ? $eco_fast_hold_margin : $hold_margin}]
if {$corners eq "fast"} {
  set port_buffers [get_cells -quiet {input* output*}]
  set_dont_touch $port_buffers
  puts "$stage: [llength $port_buffers] port buffers kept as they are"
}
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $stage_hold_margin \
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

# Save the stage, with the port buffers free again for the later rounds
if {$corners eq "fast"} { unset_dont_touch $port_buffers }
write_db $flow_dir/$::env(ECO_TO).odb
puts "$stage: saved $flow_dir/$::env(ECO_TO).odb"
