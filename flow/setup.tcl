# Design setup

source [file join [file dirname [info script]] settings.tcl]

# Take the platform, the build folder and the thread count from the run
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the tool layer's procedures for the router's own steps
source $::env(FLOW_PROCS)

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Read the slow corner, and the fast one too where a stage repairs hold.
# Only the hand-off views ask for the typical corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_libraries {slow SS typical TT fast FF}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set suffix [dict get $corner_libraries $corner]
  foreach vt $lib_flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}

# Stop on any endpoint that the constraints leave untimed. Inputs that no
# cell reads are left out: with both corners loaded the timer lists those
# that have a delay against the tree as endpoints.
proc check_timed_endpoints {stage} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set untimed {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name] || [string match {\[*} $name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]]} continue
    lappend untimed $name
  }
  if {[llength $untimed]} { error "$stage: [llength $untimed] endpoints are not timed, first [lindex $untimed 0]" }
  puts "$stage: every endpoint is timed"
}

# Route the nets at the router's last markers again: their wires are taken
# out and routed anew around the rest, and the markers then mended. A knot
# that the router's own rounds left was opened so.
proc rework_route_markers {stage markers rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$markers > 0 && $round < $rounds} {incr round} {
    set nets [dict create]
    set category [$block findMarkerCategory DRC]
    foreach sub [concat $category [$category getMarkerCategories]] {
      foreach marker [$sub getMarkers] {
        foreach source [$marker getSources] {
          if {[$source getTypeName] eq "dbNet"} { dict set nets [$source getName] $source }
        }
      }
    }
    if {![dict size $nets]} break
    puts "$stage: routing [dict size $nets] nets at the markers again: [join [dict keys $nets] {, }]"
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -droute_end_iter $::route_iterations
    set markers [route_finish]
    puts "$stage: $markers markers left after routing them again"
  }
  return $markers
}

# Check the rules again around the router's last markers. They stay in the
# database after the windows there are mended, so the check replaces them.
proc recheck_route_markers {stage margin} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL" || [$category getMarkerCount] == 0} { return 0 }

  # Cover every marker, with a margin
  set dbu [$block getDbUnitsPerMicron]
  set x0 {} ; set y0 {} ; set x1 {} ; set y1 {}
  foreach sub [concat $category [$category getMarkerCategories]] {
    foreach marker [$sub getMarkers] {
      set box [$marker getBBox]
      lappend x0 [$box xMin] ; lappend y0 [$box yMin] ; lappend x1 [$box xMax] ; lappend y1 [$box yMax]
    }
  }
  set die [$block getDieArea]
  set area [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$x0] - int($margin * $dbu))}] \
                 [expr {max([$die yMin], [tcl::mathfunc::min {*}$y0] - int($margin * $dbu))}] \
                 [expr {min([$die xMax], [tcl::mathfunc::max {*}$x1] + int($margin * $dbu))}] \
                 [expr {min([$die yMax], [tcl::mathfunc::max {*}$y1] + int($margin * $dbu))}]]
  puts "$stage: checking the design rules again over [lmap v $area { format %.1f [expr {double($v) / $dbu}] }] um"
  drt::check_drc -box $area -output_file $::flow_dir/${stage}_recheck_drc.rpt
  set left [[$block findMarkerCategory DRC] getMarkerCount]
  puts "$stage: $left markers there after the check"
  return $left
}
