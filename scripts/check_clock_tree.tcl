# Clock tree arrivals and slews

set platform $::env(PLATFORM_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report_path $::env(CHECK_REPORT)
set corner_libraries {slow SS typical TT fast FF}
if {![dict exists $corner_libraries $corner]} { error "clock tree: unknown corner $corner" }
set suffix [dict get $corner_libraries $corner]
source $::env(CHECK_SETTINGS)

# Each domain's registers hang below its controller's output mux, and the
# controller's own registers sit inside it on the raw clock
set controllers {lclk u_lclk_occ fclk u_fclk_occ}

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Read one corner
foreach vt $lib_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]]
    if {![llength $matches]} { error "clock tree: no $group $vt library at $suffix" }
    read_liberty [lindex $matches 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout
read_def $::env(CHECK_DEF)

# Record every clock path slew limit as the SDC sets it. The command is
# wrapped so that limits from sourced files and variables count as well.
set clock_path_limits {}
rename set_max_transition checks_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set positional {}
    foreach arg $args {
      if {![string match -* $arg]} { lappend positional $arg }
    }
    lassign $positional value objects
    set names {}
    foreach object $objects {
      if {[catch {lappend names [get_property $object full_name]}]} { lappend names $object }
    }
    lappend clock_path_limits [list $value $names]
  }
  uplevel 1 [list checks_set_max_transition {*}$args]
}

# Read the constraints after the tree is built, with clocks propagated
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics, or estimate them where the layout is not routed yet
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  if {[info exists clock_estimate_layer]} { set_wire_rc -clock -layer $clock_estimate_layer }
  estimate_parasitics -placement
} else {
  if {![file exists $parasitics]} { error "clock tree: no parasitics file $parasitics" }
  read_spef $parasitics
}

# Walk a clock forward from a net to the register clock pins. Every pin
# passed on the way is a tree pin, and registers end the walk.
proc walk_clock {start_nets} {
  set tree {}
  set sinks {}
  set seen_cells [dict create]
  set seen_nets [dict create]
  set queue $start_nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set net_name [get_full_name $net]
    if {[dict exists $seen_nets $net_name]} continue
    dict set seen_nets $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        lappend tree $pin
        continue
      }
      lappend tree $pin
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $seen_cells $cell_name]} continue
      dict set seen_cells $cell_name 1
      # A data pin of a register ends the walk, since its outputs carry no clock
      if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC|fake)} [get_property $cell ref_name]]} continue
      foreach output [get_pins -quiet -of_objects $cell] {
        if {[get_property $output direction] ne "output"} continue
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} { lappend queue $next }
      }
    }
  }
  return [list $tree $sinks]
}

proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock full_name]
  }
  return [lsort -unique $names]
}

set report [open $report_path w]
puts $report "session mode $mode corner $corner def $::env(CHECK_DEF) parasitics $parasitics"
puts $report "units time [sta::unit_scale_abbrev_suffix time]"

# Slew limits on clock paths
foreach limit $clock_path_limits {
  puts $report "limit [lindex $limit 0] [join [lindex $limit 1] ,]"
}
puts $report "limits end [llength $clock_path_limits]"

puts "clock tree: constraints read at [clock format [clock seconds] -format %T]"

# Registers of each domain, found from its controller's output
set domain_pins [dict create]
foreach {domain controller} $controllers {
  set controller_output $controller.u_mode_mux.u_mux/Y
  set start [get_pins -quiet $controller_output]
  if {![llength $start]} { error "clock tree: no pin $controller_output" }
  lassign [walk_clock [list [get_nets -of_objects $start]]] tree sinks
  foreach pin $sinks {
    dict set domain_pins [get_full_name $pin] $domain
  }
}

# Every pin of the trees from the clock ports
set tree_pins {}
set sink_pins {}
foreach port_name {lclk fclk tclk} {
  set port_net [get_nets -quiet $port_name]
  if {![llength $port_net]} { error "clock tree: no net on port $port_name" }
  lassign [walk_clock [list $port_net]] tree sinks
  lappend tree_pins {*}$tree
  lappend sink_pins {*}$sinks
}

# Arrival at the first cells behind each clock port, where the block's own
# delay starts. The driver that the SDC puts on the port comes before it.
set ports 0
foreach port_name {lclk fclk tclk} {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets $port_name]] {
    if {[get_property $pin direction] eq "input" && [llength [pin_clocks $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals]} {
    puts $report [format "port %s %.2f" $port_name [tcl::mathfunc::min {*}$arrivals]]
  } else {
    puts $report "port $port_name -"
  }
  incr ports
}
puts $report "ports end $ports"

# Add the register clock pins that no clock port reaches, so that they are
# judged too
set reached [dict create]
foreach pin $sink_pins {
  dict set reached [get_full_name $pin] 1
}
set unreached 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend sink_pins $pin
    incr unreached
  }
}
puts "clock tree: $unreached register clock pins reached from no clock port"

# Sort each register into its domain, its controller or neither
set registers 0
foreach pin [lsort -unique $sink_pins] {
  set name [get_full_name $pin]
  set clocks [pin_clocks $pin]
  if {[dict exists $domain_pins $name]} {
    set domain [dict get $domain_pins $name]
  } else {
    set domain outside
    foreach {owner controller} $controllers {
      if {[string match $controller.* $name]} { set domain ${owner}_controller }
    }
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[llength $clocks]} {
    set arrivals [format "%.2f %.2f" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  } else {
    set clocks none
    set arrivals "- -"
  }
  puts $report "register $domain $master [join $clocks ,] $arrivals $name"
  incr registers
}
puts $report "registers end $registers"
puts "clock tree: registers written at [clock format [clock seconds] -format %T]"

set pins 0
foreach pin [lsort -unique $tree_pins] {
  set clocks [pin_clocks $pin]
  if {![llength $clocks]} continue
  puts $report [format "tree %s %.2f %.2f %s" [join $clocks ,] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] [get_full_name $pin]]
  incr pins
}
puts $report "tree end $pins"
puts $report "report complete"
close $report
puts "clock tree: $mode at $corner, $registers register clock pins and $pins tree pins written to $report_path"
