# Clock distribution procedures

# Create a placed cell on a new output net, fed from a given net
proc clock_cell {block master_name name input_net x y {input_pin A} {output_pin Y}} {
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} { error "clock tree: cannot create $name ($master_name)" }
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm $input_pin] connect $input_net
  [$inst findITerm $output_pin] connect $net
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Place of an instance in um
proc clock_place {inst} {
  set dbu [[$inst getBlock] getDefUnits]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Split sinks into clusters of at most size, cutting the longer side of
# each group where the weight before the cut fills whole clusters. Each
# sink is {item x y ...}, and counts as its fourth element where that is a
# number, else once.
proc clock_weight {sink} {
  set weight [lindex $sink 3]
  return [expr {[string is double -strict $weight] ? $weight : 1}]
}

proc clock_clusters {sinks size} {
  if {![llength $sinks]} { return {} }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [clock_weight $sink]}]
  }
  if {$total <= $size || [llength $sinks] == 1} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]

  # Cut where the first part holds half of the clusters' weight
  set parts [expr {int(ceil($total / $size))}]
  set goal [expr {int($parts / 2) * $total / $parts}]
  set cut 0
  set weight 0.0
  foreach sink $sorted {
    set weight [expr {$weight + [clock_weight $sink]}]
    incr cut
    if {$weight >= $goal} break
  }
  if {$cut >= [llength $sorted]} { set cut [expr {[llength $sorted] - 1}] }
  return [concat [clock_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [clock_clusters [lrange $sorted $cut end] $size]]
}

# Centre of a list of sinks
proc clock_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Move each sink ({inst x y pin}) of a cluster to a net
proc clock_move_sinks {cluster net} {
  foreach sink $cluster {
    set term [[lindex $sink 0] findITerm [lindex $sink 3]]
    $term disconnect
    $term connect $net
  }
}

# Point at a distance along a path that runs upright from (x, y) to the
# trunk's line and then along it to child_x
proc clock_path_point {x y child_x trunk_y distance} {
  set rise [expr {abs($trunk_y - $y)}]
  if {$distance <= $rise} {
    return [list $x [expr {$y + ($trunk_y >= $y ? $distance : -$distance)}]]
  }
  set along [expr {$distance - $rise}]
  return [list [expr {$x + ($child_x >= $x ? $along : -$along)}] $trunk_y]
}

# Build the trunk as a balanced binary tree over the tap columns that hold
# sinks, each node at the middle of its span on the trunk's line, so that
# every column is reached over the same length. A node whose span has a
# cell in the buffers dict drives each half through a buffer of its own,
# which keeps the load of each buffer and its edge small. A buffered half
# whose path to the middle of its own span is longer than the reach gets
# repeaters of the same cell, evenly spaced along that path, so that no
# piece of it is longer than the reach. The nets of spans in wide_spans
# join ::clock_wide_nets. The top node may stand elsewhere (at the
# controller). Returns a dict of column to the net that feeds its taps.
proc clock_trunk {block domain input_net columns first last column_width x0 trunk_y buffers wide_spans reach {place {}}} {
  set span [expr {$last - $first + 1}]
  if {$span == 1} { return [dict create $first $input_net] }
  set x [expr {$x0 + ($first + $last + 1) / 2.0 * $column_width}]
  set y $trunk_y
  if {[llength $place]} { lassign $place x y }
  set middle [expr {$first + $span / 2 - 1}]
  set nets {}
  foreach {low high side} [list $first $middle west [expr {$middle + 1}] $last east] {
    set used [lmap column $columns { expr {$column >= $low && $column <= $high ? $column : [continue]} }]
    if {![llength $used]} continue
    set net $input_net
    if {[dict exists $buffers $span]} {
      set name "${domain}_trunk_${first}_${last}_$side"
      set node [clock_cell $block [dict get $buffers $span] $name $input_net $x $y]
      set net [[$node findITerm Y] getNet]
      lappend ::clock_trunk_cells $node
      if {$span in $wide_spans} { lappend ::clock_wide_nets $net }
      set child_x [expr {$x0 + ($low + $high + 1) / 2.0 * $column_width}]
      set length [expr {abs($child_x - $x) + abs($trunk_y - $y)}]
      set pieces [expr {max(int(ceil($length / $reach)), 1)}]
      for {set index 1} {$index < $pieces} {incr index} {
        lassign [clock_path_point $x $y $child_x $trunk_y [expr {$index * $length / $pieces}]] repeater_x repeater_y
        set repeater [clock_cell $block [dict get $buffers $span] "${name}_repeater_$index" $net $repeater_x $repeater_y]
        set net [[$repeater findITerm Y] getNet]
        lappend ::clock_trunk_cells $repeater
        if {$span in $wide_spans} { lappend ::clock_wide_nets $net }
      }
    }
    set nets [dict merge $nets [clock_trunk $block $domain $net $columns $low $high $column_width $x0 $trunk_y $buffers $wide_spans $reach]]
  }
  return $nets
}
