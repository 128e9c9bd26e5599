# Hand-off views

source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/6_final.odb
set view_dir $::env(VIEW_DIR)
set block [ord::get_db_block]
file mkdir $view_dir

# Time the final layout on its extracted wires
proc read_final_constraints {sdc} {
  global flow_dir platform
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  read_spef $flow_dir/6_final.spef
}

switch -- $::env(VIEW) {
  liberty {
    # One corner a session, so that the view holds that corner's delays alone
    set sdc_timing_model 1
    read_final_constraints constraints/func.sdc
    write_timing_model -library_name sokolov_dll_$::env(CORNERS) -cell_name sokolov_dll $view_dir/sokolov_dll_$::env(CORNERS).lib
    puts "views: wrote the $::env(CORNERS) corner's timing view"
  }
  sdc {
    # One mode a session, with the port budgets against the built trees
    read_final_constraints constraints/$::env(MODE).sdc
    write_sdc $view_dir/sokolov_dll_$::env(MODE).sdc
    puts "views: wrote the $::env(MODE) constraints"
  }
  abstract {
    # Abstract and the pin orders of the neighbours
    write_abstract_lef -bloat_occupied_layers $view_dir/sokolov_dll.lef
    # Sort the signal pins by the edge they lie on, west to east or south to north
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set edges [dict create phy {} fabric {} test {}]
    foreach term [$block getBTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box yMin] == [$die yMin]} {
        dict lappend edges phy [list $x $x $y [$term getName] [$term getIoType]]
      } elseif {[$box yMax] == [$die yMax]} {
        dict lappend edges fabric [list $x $x $y [$term getName] [$term getIoType]]
      } elseif {[$box xMin] == [$die xMin]} {
        dict lappend edges test [list $y $x $y [$term getName] [$term getIoType]]
      } else {
        error "views: pin [$term getName] lies on no edge that faces a neighbour"
      }
    }
    dict for {edge rows} $edges {
      set file [open $view_dir/sokolov_dll_pins_$edge.txt w]
      puts $file "# pin x_um y_um direction"
      foreach row [lsort -real -index 0 $rows] {
        lassign $row key x y name direction
        puts $file [format "%s %.3f %.3f %s" $name $x $y [string tolower $direction]]
      }
      close $file
    }
    puts "views: wrote the abstract and the pin orders"
  }
}
