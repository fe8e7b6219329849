# Steps shared by the four stages of the ECO
#
# Each stage reads the database that the stage before it routed, with
# sign-off's extraction of that database, so that every decision is taken
# on extracted wires of the nets as they are. A stage first takes all of
# its decisions and only then changes the netlist, and it times no net
# after changing it: the next stage does, on a new extraction.

# Libraries by corner, the database, the extracted wires and the routing
proc eco_open {source_odb spef_dir} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $source_odb
  set_thread_count $::env(ECO_THREADS)
  read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
  read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(ECO_SET_RC)
  set ::clock_tree_built 1

  # Open the routing for new cells
  source $::env(ECO_FLOW_DIR)/fastroute.tcl
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  remove_fillers
  global_route -start_incremental -allow_congestion

  set ::eco_before [eco_net_signatures]
  set ::eco_cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_cells_before [$inst getName] [[$inst getMaster] getName]
  }
}

# Read one mode's constraints with propagated clocks
proc eco_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Every cell and its pins, to find the nets that the ECO touches
proc eco_net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Legalize the new and resized cells only, and reroute the nets whose pins
# were added, moved or resized
proc eco_place_and_route {drc_report} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_cells_before $name]
        && [dict get $::eco_cells_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set after [eco_net_signatures]
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  utl::info FLW 9701 "ECO touched $touched nets"
  global_route -end_incremental -allow_congestion
  set ::eco_route_args [list -output_drc $::env(ECO_REPORTS)/$drc_report -verbose 1]
  detailed_route {*}$::eco_route_args
  return $touched
}

# Locations in microns
proc eco_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Count the hold cells in the database
# The resizer's RSZ-0032 count restarts whenever it backs out a buffer, so
# each repair also reports the cells that it added to the database.
proc eco_hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Delay cells at the endpoints that the hold repair leaves under its margin
# repair_timing -hold can leave a few endpoints under its margin
# (RSZ-0064): in run 47 it left u_capture_b.count[6]/SCD at +0.007 ns in
# both modes, which sign-off's extraction then put at -0.002 ns at fast.
# Each endpoint still under the margin at either corner gets
# sg13g2_dlygate4sd1_1 cells ahead of its pin, one for each 0.08 ns that it
# lacks (about one cell's delay at fast), three at most, where its setup
# slack in this mode can take 0.40 ns for each cell and 0.50 ns more. The
# cells are named as the repair's hold cells are. An endpoint that can't
# take them is reported, and sign-off judges it.
proc eco_hold_leftovers {margin} {
  set step 0.08
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mended 0
  dict for {name slack} $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::warn FLW 9716 [format "%s: %.3f ns of hold slack at a port, left" $name $slack]
      continue
    }
    set cells [expr {min(3, int(ceil(($margin - $slack) / $step)))}]
    set setup [get_property $pin slack_max]
    if {$setup < 0.40 * $cells + 0.50} {
      utl::warn FLW 9716 [format "%s: %.3f ns of hold slack, %.3f ns of setup slack, left" $name $slack $setup]
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set cell 0} {$cell < $cells} {incr cell} {
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -buffer_cell sg13g2_dlygate4sd1_1 -location $location -buffer_name hold -net_name hold_net
    }
    incr mended
    utl::info FLW 9717 [format "%s: %.3f ns of hold slack after the repair, %d delay cells added" $name $slack $cells]
  }
  utl::info FLW 9718 "Delay cells at $mended endpoints left under the hold margin"
}
