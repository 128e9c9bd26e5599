# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Link the synthesized netlist
read_verilog $::env(NETLIST)
link_design sokolov_dll
set block [ord::get_db_block]

# Run the tool layer's hook, which names the checks that end the run
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
set dbu [$block getDefUnits]

# Size the core from the cell area after the scan swap
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  regexp {^([A-Za-z0-9]+)_ASAP7} $name -> base
  if {[dict exists $scan_swap $base] && ![scan_keeps_plain [$inst getName]]} {
    regsub {^[A-Za-z0-9]+} $name [dict get $scan_swap $base] name
    set scan_master [[ord::get_db] findMaster $name]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu) / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Add the taps, two per row and one per tap distance
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu) / $dbu}]
set estimate [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($estimate / $core_aspect)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set tap_count [expr {$rows * (2 + ceil($core_aspect * $core_height / $tap_distance))}]
set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $core_utilization}]

# Round the core to whole rows and sites, or take the rows that fixed the
# outline at RTL freeze
set core_height [expr {sqrt($core_area / $core_aspect)}]
set rows [expr {2 * int(round($core_height / $row_height / 2.0))}]
if {[info exists core_rows]} { set rows $core_rows }
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_aspect * $core_height / $site_width))}]
set core_length [expr {$sites * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps about %d" $cell_area $macro_area [expr {int($tap_count)}]]
puts [format "floorplan: core %.3f x %.3f um, %d rows, %.1f%% start utilization" \
  $core_length $core_height $rows [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / ($core_length * $core_height)}]]

set die_length [expr {$core_length + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_length $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_length}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Sort the macros into their groups by unit and master
set groups [dict create rx_data {} rx_header {} tx_queue {} seq_map {} replay {}]
set macro_names [lsort -dictionary [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else { continue } }]]
foreach inst [lmap name $macro_names { $block findInst $name }] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  switch -glob -- "$master $name" {
    "fakeregfile_128x64 u_receive.*" { dict lappend groups rx_data $inst }
    "fakeregfile_64x64 u_receive.*" { dict lappend groups rx_header $inst }
    "fakeregfile_64x64 u_transmit.*" { dict lappend groups tx_queue $inst }
    "fakeregfile_128x64 u_control.*" { dict lappend groups seq_map $inst }
    "fakeram_256x64 *" { dict lappend groups replay $inst }
    default { error "floorplan: macro $name ($master) belongs to no group" }
  }
}
foreach {group count} {rx_data 4 rx_header 6 tx_queue 4 seq_map 2 replay 8} {
  if {[llength [dict get $groups $group]] != $count} {
    error "floorplan: $group has [llength [dict get $groups $group]] macros, expected $count"
  }
}

# Place a group as columns west to east. Columns pair up with their pin
# edges facing across one channel, the west one mirrored; a last odd column,
# and every column of a master that must stay mirrored, is mirrored too and
# keeps its own channel on the east. In two tiers the
# macros of one word (consecutive names) stand side by side across the
# channel, so that they share their address logic there.
proc place_macro_columns {instances tiers x_start} {
  global core_margin core_height macro_pin_channel macro_back_gap macro_tier_gap dbu
  # Leave two M4 tracks under the core's top, since place_macro snaps the pins upward onto tracks
  set top [expr {$core_margin + $core_height - 0.096}]
  set columns {}
  if {$tiers == 1} {
    set columns [lmap inst $instances { list $inst }]
  } else {
    set words {}
    for {set i 0} {$i < [llength $instances]} {incr i 2} {
      lappend words [lrange $instances $i [expr {$i + 1}]]
    }
    for {set w 0} {$w + 1 < [llength $words]} {incr w 2} {
      set upper [lindex $words $w]
      set lower [lindex $words [expr {$w + 1}]]
      lappend columns [list [lindex $upper 0] [lindex $lower 0]] [list [lindex $upper 1] [lindex $lower 1]]
    }
    if {[llength $words] % 2} { lappend columns [lindex $words end] }
  }
  global mirrored_macro_masters macro_lattice_origin macro_track_lattice
  set x $x_start
  set open_channel 0
  for {set c 0} {$c < [llength $columns]} {incr c} {
    set column [lindex $columns $c]
    set master [[lindex $column 0] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set east_of_pair [expr {$open_channel && [$master getName] ni $mirrored_macro_masters}]
    if {[$master getName] in $mirrored_macro_masters} {
      set x [expr {$macro_lattice_origin + ceil(($x - $macro_lattice_origin) / $macro_track_lattice - 1e-6) * $macro_track_lattice}]
    }
    set open_channel [expr {!$east_of_pair}]
    set orientation [expr {$east_of_pair ? "R0" : "MY"}]
    set y $top
    foreach inst $column {
      set y [expr {$y - $height}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      $inst setPlacementStatus FIRM
      set y [expr {$y - $macro_tier_gap}]
    }
    set x [expr {$x + $width + ($east_of_pair ? $macro_back_gap : $macro_pin_channel)}]
  }
  return $x
}

# Place the receive queues at the west, under the fab_rx_ pins
set x [expr {$core_margin + $west_test_strip}]
set macro_lattice_origin $x
set rx_west $x
set x [place_macro_columns [dict get $groups rx_data] 2 $x]
set x [place_macro_columns [dict get $groups rx_header] 2 $x]
set rx_east $x

# Place the replay banks in one tier at the east end, then the transmit queue and the seq maps west of them
set fakeram [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$fakeram getWidth] / double($dbu)}]
set replay_width [expr {8 * $bank_width + 4 * $macro_pin_channel + 3 * $macro_back_gap}]
set replay_west [expr {$core_margin + $core_length - $replay_width}]
set replay_west [expr {$core_margin + floor(($replay_west - $core_margin) / $site_width) * $site_width}]
place_macro_columns [dict get $groups replay] 1 $replay_west
set rf64 [[ord::get_db] findMaster fakeregfile_64x64]
set rf128 [[ord::get_db] findMaster fakeregfile_128x64]
set tx_width [expr {2 * [$rf64 getWidth] / double($dbu) + [$rf128 getWidth] / double($dbu) + 2 * $macro_pin_channel + $macro_back_gap}]
set tx_west [expr {$replay_west - $macro_group_gap - $tx_width}]
set tx_west [expr {$core_margin + floor(($tx_west - $core_margin) / $site_width) * $site_width}]
set x [place_macro_columns [dict get $groups tx_queue] 2 $tx_west]
place_macro_columns [dict get $groups seq_map] 2 $x
set tx_east [expr {$tx_west + $tx_width}]
puts [format "floorplan: receive queues %.1f-%.1f, transmit queue and seq maps %.1f-%.1f, replay %.1f-%.1f um" \
  $rx_west $rx_east $tx_west $tx_east $replay_west [expr {$replay_west + $replay_width}]]

# Keep cells out of a halo around each macro, but not out of the pin channels
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {int($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Cut the rows and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo

# Swap the flip-flops for scan flops
scan_swap_flops $block

source [file join [file dirname [info script]] pdn.tcl]

# Pins on a long edge go on vertical tracks, and the ends on horizontal tracks
proc track_position {layer_name axis value} {
  global dbu
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set units [expr {int(round($value * $dbu))}]
  set snapped [expr {$origin + int(round(double($units - $origin) / $step)) * $step}]
  return [expr {$snapped / double($dbu)}]
}

# Place a run of ports in order along one edge, centred on a position
proc place_pin_run {names edge centre} {
  global die_length die_height pin_layer_long_edges pin_layer_ends pin_pitch_long_edges pin_pitch_ends
  if {$edge in {top bottom}} {
    set layer $pin_layer_long_edges
    set pitch $pin_pitch_long_edges
  } else {
    set layer $pin_layer_ends
    set pitch $pin_pitch_ends
  }
  set start [expr {$centre - 0.5 * $pitch * ([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      top { set location [list [track_position $layer x $along] $die_height] }
      bottom { set location [list [track_position $layer x $along] 0] }
      left { set location [list 0 [track_position $layer y $along]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# List the bits of a bus
proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Place the PIPE lanes on the south edge, lane 0 at the west, each lane's receive pins beside its transmit pins
set lane_pitch [expr {$core_length / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names [concat \
    [bus_bits pipe_tx_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    [bus_bits pipe_tx_datak [expr {4 * $lane}] [expr {4 * $lane + 3}]] \
    [bus_bits pipe_rx_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    [bus_bits pipe_rx_datak [expr {4 * $lane}] [expr {4 * $lane + 3}]] \
    [list "pipe_rx_valid\[$lane\]"]]
  place_pin_run $names bottom [expr {$core_margin + ($lane + 0.5) * $lane_pitch}]
}
set centre [expr {$core_margin + 0.5 * $core_length}]
place_pin_run {pipe_link_up pipe_link_down_req pipe_retrain_req lrst_n lclk} bottom $centre

# Place the fabric streams on the north edge over their queues, fclk at the centre
set rx_names [concat fab_rx_valid [bus_bits fab_rx_ready 0 2] [bus_bits fab_rx_sop 0 1] \
  [bus_bits fab_rx_eop 0 1] [bus_bits fab_rx_eop_dw 0 3] [bus_bits fab_rx_class 0 3] \
  [bus_bits fab_rx_data 0 255] [bus_bits fab_rx_hdr 0 255] fab_dl_up]
place_pin_run $rx_names top [expr {0.5 * ($rx_west + $rx_east)}]
set tx_names [concat fab_tx_valid fab_tx_ready fab_tx_np_ready [bus_bits fab_tx_sop 0 1] \
  [bus_bits fab_tx_sop_dw 0 3] [bus_bits fab_tx_eop 0 1] [bus_bits fab_tx_eop_dw 0 5] \
  [bus_bits fab_tx_data 0 255]]
set tx_start [expr {max($tx_west, $centre + 2.0)}]
place_pin_run $tx_names top [expr {$tx_start + 0.5 * $pin_pitch_long_edges * ([llength $tx_names] - 1)}]
place_pin_run {frst_n fclk} top [expr {min($centre, $tx_start - 2.0)}]

# Place the test ports at the west end, each chain's input beside its output
set test_names {tclk test_mode scan_en}
set test_names [concat $test_names [bus_bits test_lclk_pulses 0 1] [bus_bits test_fclk_pulses 0 1]]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend test_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_run $test_names left [expr {$core_margin + 0.5 * $core_height}]

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Check the macros and the grid before saving
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
puts "floorplan: saved $flow_dir/2_floorplan.odb"
