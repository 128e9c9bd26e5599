# Clock trees

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Read the placed design and its constraints
read_db $flow_dir/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Run the tool layer's hook, which names the checks that end the run
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }

# Estimate clock wires on M5, where the trunks are routed, instead of the platform's average layer
set_wire_rc -clock -layer $clock_estimate_layer

# Use the low-threshold flavour of the controllers' clock muxes, and a
# stronger low-threshold gate, since they stand on every clock path ahead
# of the tree
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "u_?clk_occ.*" [$inst getName]] || ![regexp {^(AO22|ICG)x[0-9]+_ASAP7_75t_R$} $master]} continue
  set faster [string map {_R _SL} $master]
  if {[string match "ICG*" $master]} { set faster $controller_gate }
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster $faster]
  $inst setDoNotTouch 1
}

# Drive each fast clock's controller from one buffer at its pin. The tree
# builder would otherwise balance the controllers' own registers against
# the whole tree and put three levels ahead of the controller.
set pin_nets {}
foreach clock {lclk fclk} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {$y < [[$block getCoreArea] yMax] / 2.0 / $dbu ? $y + $pin_buffer_inset : $y - $pin_buffer_inset}]
  insert_buffer -net $clock -buffer_cell $clock_pin_buffer -location [list $x $y] -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin
  lappend pin_nets $clock [get_full_name [get_nets ${clock}_pin*]]
}
detailed_placement

# Route tclk from its west pin to both controllers on one repeated line.
# The last repeater stands midway between the controllers' shift gates, so
# that both branches from it are equally long. The stock builder gave this
# net three buffers, and repair then added two weak ones against slew.
set tclk_net [$block findNet tclk]
set tclk_sinks [$tclk_net getITerms]
set split_x 0.0
set split_y 0.0
foreach term $tclk_sinks {
  lassign [$term getAvgXY] found x y
  set split_x [expr {$split_x + $x / double($dbu) / [llength $tclk_sinks]}]
  set split_y [expr {$split_y + $y / double($dbu) / [llength $tclk_sinks]}]
}
set box [[lindex [[$block findBTerm tclk] getBPins] 0] getBBox]
set start_x [expr {[$box xMax] / double($dbu) + $pin_buffer_inset}]
set start_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set length [expr {abs($split_x - $start_x) + abs($split_y - $start_y)}]
set steps [expr {max(int(ceil($length / $tclk_repeater_reach)), 1)}]
foreach term $tclk_sinks {
  [$term getInst] setDoNotTouch 0
  $term disconnect
}
set net $tclk_net
for {set step 0} {$step <= $steps} {incr step} {
  set share [expr {double($step) / $steps}]
  set buffer [odb::dbInst_create $block [$db findMaster $tclk_repeater] "tclk_repeater_$step"]
  set branch [odb::dbNet_create $block "tclk_route_$step"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {int(($start_x + $share * ($split_x - $start_x)) * $dbu)}] \
    [expr {int(($start_y + $share * ($split_y - $start_y)) * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend pin_nets [$branch getName]
  set net $branch
}
foreach term $tclk_sinks {
  $term connect $net
  [$term getInst] setDoNotTouch 1
}
lappend pin_nets tclk
detailed_placement
set_dont_touch [get_cells tclk_repeater_*]
set_dont_touch [get_nets {tclk tclk_route_*}]
puts [format "cts: tclk takes %.0f um to the controllers through %d repeaters" $length [expr {$steps + 1}]]

# Take the macros' clock pins off their nets for now, so that the tree
# balances the registers alone
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $macro_clock_pins {
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set clock [get_name [lindex [get_property [get_pins [$inst getName]/$pin_name] clocks] 0]]
    lappend macro_pins [list $term $clock]
    $term disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# Build each fast domain's distribution below its controller: a balanced
# trunk over the tap columns, a tap for each column and row, and below each
# tap one level of leaf buffers or clock gate copies
source [file join [file dirname [info script]] clock_tree.tcl]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set column_width [expr {([$core xMax] - [$core xMin]) / double($dbu) / $clock_tap_columns}]
set row_height [expr {([$core yMax] - [$core yMin]) / double($dbu) / $clock_tap_rows}]
set trunk_y [expr {$core_y0 + $clock_tap_rows * $row_height / 2.0}]
set ::clock_trunk_cells {}
set ::clock_wide_nets {}
set tap_nets {}
set tree_cells {}
foreach domain {lclk fclk} {
  set root_net [[[$block findInst u_${domain}_occ.u_mode_mux.u_mux] findITerm Y] getNet]

  # Sort the sinks by tap: free registers, and the registers of each gate
  set taps [dict create]
  set gates {}
  foreach term [$root_net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      set members [[$inst findITerm GCLK] getNet]
      set kind $inst
    } elseif {[$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL"} {
      set members ""
      set kind free
    } else {
      error "cts: $domain clock pin [$inst getName] ($master) is neither a register nor a clock gate"
    }
    set sinks [expr {$members eq "" ? [list $term] : [lmap sink [$members getITerms] { expr {[$sink isInputSignal] ? $sink : [continue]} }]}]
    foreach sink $sinks {
      set sink_inst [$sink getInst]
      if {[$sink_inst findITerm QN] eq "NULL" && [$sink_inst findITerm Q] eq "NULL"} {
        error "cts: [$sink_inst getName] behind a $domain clock gate is not a register"
      }
      lassign [$sink getAvgXY] found x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      set column [expr {min(max(int(($x - $core_x0) / $column_width), 0), $clock_tap_columns - 1)}]
      set row [expr {min(max(int(($y - $core_y0) / $row_height), 0), $clock_tap_rows - 1)}]
      dict lappend taps [list $column $row] [list $kind [list $sink_inst $x $y [[$sink getMTerm] getName]]]
    }
  }
  # Join the sinks of a column that holds few of them to the nearest full
  # column. Alone they would sit on a lightly loaded branch of their own,
  # whose early edge sets the skew.
  set column_sinks [dict create]
  dict for {key entries} $taps {
    dict incr column_sinks [lindex $key 0] [llength $entries]
  }
  set full [lmap column [dict keys $column_sinks] { expr {[dict get $column_sinks $column] >= $clock_sparse_column ? $column : [continue]} }]
  dict for {key entries} $taps {
    lassign $key column row
    if {$column in $full} continue
    set nearest [lindex [lsort -integer -index 1 [lmap other $full { list $other [expr {abs($other - $column)}] }]] 0 0]
    dict unset taps $key
    foreach entry $entries {
      dict lappend taps [list $nearest $row] $entry
    }
    puts "cts: $domain column $column joins column $nearest with [llength $entries] sinks"
  }
  set columns [lsort -integer -unique [lmap key [dict keys $taps] { lindex $key 0 }]]

  # Build the trunk from root buffers beside the controller's output to the columns
  set column_nets [clock_trunk $block $domain $root_net $columns 0 [expr {$clock_tap_columns - 1}] \
    $column_width $core_x0 $trunk_y $clock_trunk_buffers $clock_wide_spans $clock_trunk_reach \
    [clock_place [$block findInst u_${domain}_occ.u_mode_mux.u_mux]]]

  # Cluster each tap's free registers under leaf buffers, and each gate's
  # registers under copies of the gate, which then serve as its leaves
  set leaf_count 0
  set copy_count 0
  set tap_count 0
  foreach key [lsort [dict keys $taps]] {
    lassign $key column row
    set free {}
    set gated [dict create]
    foreach entry [dict get $taps $key] {
      lassign $entry kind sink
      if {$kind eq "free"} { lappend free $sink } else { dict lappend gated $kind $sink }
    }
    set loads {}
    foreach cluster [clock_clusters $free $clock_leaf_size] {
      lappend loads [list free {*}[clock_centre $cluster] $cluster]
    }
    dict for {gate sinks} $gated {
      foreach cluster [clock_clusters $sinks $clock_gate_size] {
        lappend loads [list $gate {*}[clock_centre $cluster] $cluster]
      }
    }

    # Share the loads among taps of at most the tap fanout
    set groups [clock_clusters [lmap load $loads {
      list $load [lindex $load 1] [lindex $load 2] [expr {[lindex $load 0] eq "free" ? 1 : $clock_gate_weight}]
    }] $clock_tap_fanout]

    # Feed the taps from row buffers of their own at the column's node, each
    # for at most the row fanout
    set tap_sets [clock_clusters [lmap group $groups { list $group {*}[clock_centre $group] }] $clock_row_fanout]
    set group_index 0
    set set_index 0
    foreach tap_set $tap_sets {
      set row_buffer [clock_cell $block $clock_row_buffer "${domain}_row_${column}_${row}_$set_index" \
        [dict get $column_nets $column] [expr {$core_x0 + ($column + 0.5) * $column_width}] $trunk_y]
      lappend tree_cells $row_buffer
      set row_net [[$row_buffer findITerm Y] getNet]
      incr set_index
      foreach entry $tap_set {
        set group [lindex $entry 0]
        set name "${domain}_tap_${column}_${row}_$group_index"
        set tap [clock_cell $block $clock_tap_buffer $name $row_net {*}[clock_centre $group]]
        set tap_net [[$tap findITerm Y] getNet]
        lappend tap_nets $tap_net
        lappend tree_cells $tap
        incr tap_count
        set load_index 0
        foreach member $group {
          lassign [lindex $member 0] kind x y cluster
          if {$kind eq "free"} {
            set driver [clock_cell $block $clock_leaf_buffer "${name}_leaf_$load_index" $tap_net $x $y]
            set driver_net [[$driver findITerm Y] getNet]
            incr leaf_count
          } else {
            set driver [clock_cell $block $clock_gate_copy "[string map [list \\ {} . _ \[ _ \] _] [$kind getName]]_${name}_$load_index" $tap_net $x $y CLK GCLK]
            foreach pin {ENA SE} {
              [$driver findITerm $pin] connect [[$kind findITerm $pin] getNet]
            }
            set driver_net [[$driver findITerm GCLK] getNet]
            incr copy_count
          }
          clock_move_sinks $cluster $driver_net
          lappend tree_cells $driver
          incr load_index
        }
        incr group_index
      }
    }
  }

  # Remove the gates that the copies replace
  foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    foreach term [$gate_net getITerms] {
      if {[$term isInputSignal]} { error "cts: [$gate getName] still drives [[$term getInst] getName]" }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gate_net
  }

  # Check that the controller drives the trunk alone
  set loads [lmap term [$root_net getITerms] { expr {[$term isInputSignal] ? [[$term getInst] getName] : [continue]} }]
  foreach load $loads {
    if {![string match "${domain}_trunk_*" $load]} { error "cts: the $domain controller drives $load besides the trunk" }
  }
  puts [format "cts: %s distribution over %d columns, %d taps, %d leaves, %d gate copies for %d gates" $domain \
    [llength $columns] $tap_count $leaf_count $copy_count [llength $gates]]
}
lappend tree_cells {*}$::clock_trunk_cells
detailed_placement
set_propagated_clock [all_clocks]
scan_order_by_leaf $block $scan_chain_count
estimate_parasitics -placement

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value > 1e6} { return "" }
  return $value
}

# Find each domain's port registers, those on paths from or to its ports,
# as their clock pins
proc register_clock_pin {pin} {
  if {[$pin is_top_level_port]} { return "" }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} { return $other }
  }
  return ""
}

proc port_registers {patterns} {
  set ports [get_ports $patterns]
  set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
  set ends [concat [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] \
    [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 10000 -unique_paths_to_endpoint]]
  set registers [dict create]
  foreach end $ends {
    foreach side {endpoint startpoint} {
      set pin [register_clock_pin [get_property $end $side]]
      if {$pin ne ""} { dict set registers [get_full_name $pin] $pin }
    }
  }
  return [dict values $registers]
}

# Group a domain's port registers by the leaf buffer or gate copy that
# clocks them, as {driver {arrival ...}}, and give their mean arrival
proc port_leaves {domain registers} {
  set leaves [dict create]
  set sum 0.0
  set count 0
  foreach pin $registers {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
    set term [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    foreach other [[$term getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [[$other getInst] getName]
      if {[string match "*${domain}_tap_*" $driver]} { dict lappend leaves $driver $arrival }
    }
  }
  if {!$count} { error "cts: $domain has no timed port register" }
  return [list $leaves [expr {$sum / $count}] $count]
}

# Delay the leaves whose port registers arrive early. Each port register
# must stand within 5% of the period of the mean of its domain's port
# registers, and a lightly loaded leaf or gate copy (a column of a few
# registers, or a gate's last small cluster) switched 47 ps ahead of that
# mean at SS. Each round puts one more buffer ahead of every leaf still
# early by more than the margin, and the estimate is taken again.
set port_buffer_count 0
foreach {domain patterns} $clock_port_patterns {
  set registers [port_registers $patterns]
  set period [get_property [get_clocks $domain] period]
  for {set round 0} {$round < $clock_port_rounds} {incr round} {
    lassign [port_leaves $domain $registers] leaves mean count
    set early {}
    set earliest 0.0
    dict for {leaf arrivals} $leaves {
      set lead [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
      set earliest [expr {max($earliest, $lead)}]
      if {$lead > $clock_port_margin * $period} {
        lappend early $leaf
        puts [format "cts: %s leads the %s port registers' mean by %.1f ps" $leaf $domain $lead]
      }
    }
    puts [format "cts: %s port registers %d, mean %.1f ps, earliest %.1f ps ahead, %d leaves early by over %.1f ps" \
      $domain $count $mean $earliest [llength $early] [expr {$clock_port_margin * $period}]]
    if {![llength $early]} break
    foreach leaf $early {
      set inst [$block findInst $leaf]
      set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
      set feed [$input getNet]
      lassign [clock_place $inst] x y
      set buffer [clock_cell $block $clock_port_buffer "${leaf}_port_$round" $feed $x $y]
      $input disconnect
      $input connect [[$buffer findITerm Y] getNet]
      lappend tree_cells $buffer
      incr port_buffer_count
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
puts "cts: $port_buffer_count buffers put ahead of early port register leaves"

# Find the mean register arrival of each domain at the slow corner
set mean_arrival [dict create]
foreach clock {lclk fclk} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match "*/CLK" [get_full_name $pin]]} continue
    set value [late_arrival $pin]
    if {$value eq ""} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  dict set mean_arrival $clock [expr {$sum / $count}]
  puts [format "cts: %s registers arrive at %.1f ps on average (%d)" $clock [dict get $mean_arrival $clock] $count]
}

# Give each macro clock pin a buffer beside it, fed from the trunk node,
# row buffer or tap whose edge, with the buffers that the distance needs,
# comes closest to the mean register arrival less the pin's lead
set feed_cells {}
foreach inst [concat $tree_cells] {
  if {![regexp {^.clk_(trunk_[0-9]+_[0-9]+_[a-z]+|row_[0-9]+_[0-9]+_[0-9]+|tap_[0-9]+_[0-9]+_[0-9]+)$} [$inst getName]]} continue
  set output [get_pins [$inst getName]/Y]
  set arrival [late_arrival $output]
  if {$arrival eq ""} continue
  lappend feed_cells [list $inst [lmap c [get_property $output clocks] { get_name $c }] $arrival]
}

# Whether a row buffer or tap can drive one more load within its fanout.
# A row buffer that fed its 10 taps and two macro feeds left its taps at
# 88 ps of clock slew, over the SDC's 80.
proc feed_has_room {inst} {
  global clock_row_fanout clock_tap_fanout
  set loads 0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} { incr loads }
  }
  if {[string match "*_row_*" [$inst getName]]} { return [expr {$loads < $clock_row_fanout}] }
  if {[string match "*_tap_*" [$inst getName]]} { return [expr {$loads < $clock_tap_fanout}] }
  return 1
}

proc feed_macro_pin {term clock target index} {
  global feed_cells dbu block macro_feed_reach macro_buffer_delay macro_clock_buffer
  lassign [$term getAvgXY] found x y
  set best ""
  set best_cost 1e12
  foreach entry $feed_cells {
    lassign $entry inst clocks arrival
    if {$clock ni $clocks || ![feed_has_room $inst]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}]
    set repeaters [expr {max(int(ceil($distance / $macro_feed_reach)), 1)}]
    set edge [expr {$arrival + $repeaters * $macro_buffer_delay}]
    set cost [expr {abs($edge - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $inst
      set best_arrival $arrival
      set best_repeaters $repeaters
      set best_distance $distance
      set best_cost $cost
    }
  }
  set pin_name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  if {$best eq ""} { error "cts: no distribution cell of $clock feeds $pin_name" }

  # Chain the buffers from the feed to the pin, the last one beside the pin
  lassign [$best getLocation] source_x source_y
  set net [[$best findITerm Y] getNet]
  set buffers {}
  for {set step 1} {$step <= $best_repeaters} {incr step} {
    set share [expr {double($step) / $best_repeaters}]
    set buffer [clock_cell $block $macro_clock_buffer "macro_clock_buffer_${index}_$step" $net \
      [expr {($source_x + $share * ($x - $source_x)) / double($dbu)}] [expr {($source_y + $share * ($y - $source_y)) / double($dbu)}]]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  $term connect $net
  puts [format "cts: %s (%s) on %s at %.1f ps for %.1f ps, %.0f um away, %d buffers" $pin_name $clock [$best getName] \
    $best_arrival $target $best_distance $best_repeaters]
  return $buffers
}

set macro_feeds {}
set index 0
foreach pair $macro_pins {
  lassign $pair term clock
  set buffers [feed_macro_pin $term $clock [expr {[dict get $mean_arrival $clock] - $macro_clock_lead}] $index]
  lappend macro_feeds [list $term $clock $index $buffers]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Take each macro clock pin's lead from its own inputs' hold: the lead
# moves by what the worst hold slack of the inputs that the pin clocks
# lacks of the hold aim, as far as their setup slack allows
proc worst_input_slack {term property} {
  global macro_clock_inputs
  set inst_name [[$term getInst] getName]
  set worst ""
  foreach pin [get_pins -quiet $inst_name/[dict get $macro_clock_inputs [[$term getMTerm] getName]]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set refed 0
set macro_buffers [dict create]
set macro_refeeds {}
foreach feed $macro_feeds {
  lassign $feed term clock index buffers
  dict set macro_buffers $index $buffers
  set hold [worst_input_slack $term slack_min]
  set setup [worst_input_slack $term slack_max]
  if {$hold eq "" || $setup eq ""} { error "cts: no timed input of [[$term getInst] getName] beside its clock pin" }
  set change [expr {min($macro_hold_aim - $hold, $setup - $macro_setup_aim)}]
  set lead [expr {min(max($macro_clock_lead + $change, 0), $macro_lead_limit)}]
  puts [format "cts: %s/%s hold %.1f ps, setup %.1f ps, lead %.1f ps" [[$term getInst] getName] [[$term getMTerm] getName] \
    $hold $setup $lead]
  if {abs($lead - $macro_clock_lead) < $macro_lead_step} continue
  $term disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  dict unset macro_buffers $index
  lappend macro_refeeds [list $term $clock $index $lead]
}
foreach refeed $macro_refeeds {
  lassign $refeed term clock index lead
  set buffers [feed_macro_pin $term $clock [expr {[dict get $mean_arrival $clock] - $lead}] $index]
  dict set macro_buffers $index $buffers
  incr refed
}
dict for {index buffers} $macro_buffers {
  lappend tree_cells {*}$buffers
}
puts "cts: $refed macro clock pins fed again for their own lead"
detailed_placement
global_connect

# Keep the distribution as built, with the trunk on the upper layers
set tree_nets [lmap domain {lclk fclk} { [[$block findInst u_${domain}_occ.u_mode_mux.u_mux] findITerm Y] getNet }]
foreach inst $tree_cells {
  $inst setDoNotTouch 1
  lappend tree_nets [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet]
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
set tclk_nets [lmap net [get_nets tclk_route_*] { $block findNet [get_full_name $net] }]
keep_nets_on_layers [concat $::clock_wide_nets $tclk_nets] $clock_trunk_layers

# Widen the long nets of the trunk and the tclk line, whose resistance
# sets their delay
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
foreach net [concat $::clock_wide_nets $tclk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_propagated_clock [all_clocks]

# Report the trees at the slow corner, macros included
estimate_parasitics -placement
foreach clock {lclk fclk} {
  set latest ""
  set latest_arrival -1e9
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    lappend arrivals $arrival
    if {$arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  puts [format "cts: %s clock pins %d, latest %.1f ps, earliest %.1f ps" $clock [llength $arrivals] \
    $latest_arrival [tcl::mathfunc::min {*}$arrivals]]

  # Show the clock path to the latest register, stage by stage
  report_checks -path_delay min -through $latest -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# Time the port budgets against the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners, and legalize
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Stop on any endpoint left untimed
check_timed_endpoints cts

# Save the stage
write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
write_verilog $flow_dir/4_cts.v
puts "cts: saved $flow_dir/4_cts.odb, .def and .v"
