# Timing ECO on the routed database, in one mode, at one corner or both

source [file join [file dirname [info script]] setup.tcl]

# Read the routed database of the round before, timed as built
set stage $::env(ECO_STAGE)
read_db $flow_dir/$::env(ECO_FROM).odb
source $platform/setRC.tcl
read_extraction_rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Run the tool layer's hook, which names the checks that end the run
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }

# Find the nets on the way from a port to some pins, through gates but not registers
proc nets_between {port_net pins} {
  set parent [dict create $port_net ""]
  set queue [list $port_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[dict exists $parent $next]} continue
        dict set parent $next $net
        lappend queue $next
      }
    }
  }
  set path {}
  foreach pin $pins {
    set net [$pin getNet]
    while {$net ne "" && [dict exists $parent $net] && $net ni $path} {
      lappend path $net
      set net [dict get $parent $net]
    }
  }
  return $path
}

# Time the extracted wires
extract_for_timing $platform/rcx_patterns.rules

# Read the constraints once the wires are extracted, as sign-off does, so
# that the port budgets count from the same reference registers. Read before
# the extraction, they counted from another one, and the fabric inputs of
# shift mode missed hold at FF by 11.8 ps at sign-off where the router read
# +14.4 ps
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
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

  # Keep the scan_en nets on the way to both controllers' synchronizers too.
  # The fast round, which sees no slow corner, put a delay cell there for a
  # few scan enable pins at the west end, and the synchronizers missed their
  # bound by 15.9 ps at SS on the layout before
  set synchronizer_pins {}
  foreach inst [$block getInsts] {
    if {[string match "u_?clk_occ.u_scan_en_sync.first_stage*" [$inst getName]]} { lappend synchronizer_pins [$inst findITerm D] }
  }
  if {[llength $synchronizer_pins] != 2} { error "$stage: found [llength $synchronizer_pins] scan_en synchronizers, not 2" }
  set scan_enable_trunk [lmap net [nets_between [$block findNet scan_en] $synchronizer_pins] { $net getName }]
  set_dont_touch [get_nets $scan_enable_trunk]
  puts "$stage: [llength $scan_enable_trunk] scan_en nets to the controllers kept as they are"
}
repair_timing_routed $eco_rounds $eco_setup_margin $stage_hold_margin $platform/rcx_patterns.rules $eco_slew_margin
set markers [route_finish]
puts "$stage: $markers markers left"
set markers [rework_route_markers $stage $markers $route_rework_rounds]
if {$markers == 0} { recheck_route_markers $stage $recheck_margin }

# Report the result on fresh parasitics
extract_for_timing $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Stop on any endpoint left untimed
check_timed_endpoints $stage

# Save the stage, with the port buffers and the scan_en tree free again for the later rounds
if {$corners eq "fast"} {
  unset_dont_touch $port_buffers
  unset_dont_touch [get_nets $scan_enable_trunk]
}
write_db $flow_dir/$::env(ECO_TO).odb
puts "$stage: saved $flow_dir/$::env(ECO_TO).odb"
