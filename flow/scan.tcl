# Scan insertion

# The clock controllers' own registers run on the raw clocks, and a scan mux
# ahead of a synchronizer's first stage would add a second asynchronous input,
# so both stay plain flip-flops off the chains.
proc scan_keeps_plain {name} {
  global scan_plain_patterns
  foreach pattern $scan_plain_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Replace each flip-flop by its scan twin under the same name, with SE on scan_en
proc scan_swap_flops {block} {
  global scan_swap
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }
  set swapped 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7\S*)$} [$master getName] -> base suffix]} continue
    if {![dict exists $scan_swap $base]} continue
    set name [$inst getName]
    if {[scan_keeps_plain $name]} {
      incr plain
      continue
    }
    set scan_master [$db findMaster "[dict get $scan_swap $base]$suffix"]
    if {$scan_master eq "NULL"} { error "scan: no scan twin for [$master getName]" }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped for scan flops, $plain kept plain"
  return $swapped
}

# Find a register's domain from the clock ports in the fan-in of its clock
# pin. The search stops at registers, so a controller's select logic is left out.
proc scan_clock_domain {flop} {
  global scan_domain_of_net
  set start [[$flop findITerm CLK] getNet]
  if {$start eq "NULL"} { return "" }
  if {[info exists scan_domain_of_net($start)]} { return $scan_domain_of_net($start) }
  set ports {}
  set visited [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
  set found [lsearch -all -inline -regexp $ports {^(lclk|fclk)$}]
  set domain [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
  set scan_domain_of_net($start) $domain
  return $domain
}

# Stitch the scan flops into chains by location. Each domain gets chains in
# proportion to its flops. A chain runs east along the lower half of its band
# and back west along the upper half, so both its ends lie at the west.
proc scan_stitch_chains {block chain_count} {
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set domain [scan_clock_domain $inst]
    if {$domain ni {lclk fclk}} { error "scan: [$inst getName] has no clock domain ($domain)" }
    dict lappend domains $domain $inst
  }
  set total 0
  dict for {domain flops} $domains { incr total [llength $flops] }
  set fclk_chains [expr {max(1, int(round($chain_count * [llength [dict get $domains fclk]] / double($total))))}]
  set shares [dict create lclk [expr {$chain_count - $fclk_chains}] fclk $fclk_chains]

  set chain 0
  foreach domain {lclk fclk} {
    set keyed [lmap flop [dict get $domains $domain] { list {*}[$flop getLocation] $flop }]
    set flops [lmap entry [lsort -integer -index 1 $keyed] { lindex $entry 2 }]
    set bands [dict get $shares $domain]
    set per_band [expr {int(ceil([llength $flops] / double($bands)))}]
    for {set band 0} {$band < $bands} {incr band} {
      set members [lrange $flops [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
      set half [expr {[llength $members] / 2}]
      set lower [scan_by_x [lrange $members 0 [expr {$half - 1}]] -increasing]
      set upper [scan_by_x [lrange $members $half end] -decreasing]
      set order [concat $lower $upper]

      set previous [$block findNet "scan_in\[$chain\]"]
      if {$previous eq "NULL"} { error "scan: no scan_in\[$chain\] net" }
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
          [$flop findITerm QN] connect $previous
        }
      }

      # Hand the output port from its tie cell to the chain's last flop
      set port [$block findBTerm "scan_out\[$chain\]"]
      set tied [$port getNet]
      $port disconnect
      if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach term [$tied getITerms] {
          set tie [$term getInst]
          if {[string match "TIE*" [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy $tie
          }
        }
        if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
      }
      $port connect $previous
      puts "scan: chain $chain ($domain) has [llength $order] flops"
      incr chain
    }
  }
}

proc scan_by_x {flops direction} {
  set keyed [lmap flop $flops { list [lindex [$flop getLocation] 0] $flop }]
  lmap entry [lsort -integer $direction -index 0 $keyed] { lindex $entry 1 }
}
