# Timing and electrical ECO on the routed database

# Libraries by corner
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE_ODB)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# Note every cell and its pins, to find the nets that the ECO touches
proc net_signatures {} {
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
set before [net_signatures]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Open the routing for new cells
source $::env(ECO_FLOW_DIR)/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
remove_fillers
global_route -start_incremental -allow_congestion

# Share out the loads of nets over the fanout limit
source [file join $::env(ECO_FLOW_DIR) eco_fanout.tcl]

# Sign-off's parasitics
# Repair at global route saw the SRAM clock branches and a few long nets
# more kindly than extraction does, so the last misses are mended here on
# the extracted wires, with a small margin.
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_SET_RC)
set ::clock_tree_built 1

# Count the hold cells in the database
# The resizer's RSZ-0032 count restarts whenever it backs out a buffer, so
# each repair also reports the cells that it added to the database.
proc hold_cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Repair hold in the shift mode
# The shift constraints go first, because OpenSTA can't remove an input
# delay once it has a reference pin. The functional constraints then
# replace every clock, case and port delay of the shift mode.
read_sdc $::env(BDM_SHIFT_SDC)
set_propagated_clock [all_clocks]

# Strengthen the clock drivers that give a slow edge
# A lockup or trim driver tuned for its arrival can end as a weak buffer on
# a long net, over the 150 ps clock-pin slew limit at the typical corner. Each
# buffer that drives a clock pin with more than 0.20 ns of slew at the slow
# corner (about 0.12 ns at typical) becomes sg13g2_buf_8, before hold is
# repaired on the new arrivals.
set clock_drivers [dict create]
foreach pin [get_pins -hierarchical * -filter "is_clock"] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= 0.20} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set strengthened 0
foreach name [dict keys $clock_drivers] {
  set cell [get_cells $name]
  if {[regexp {^sg13g2_buf_[124]$} [get_property $cell ref_name]]} {
    replace_cell $cell sg13g2_buf_8
    incr strengthened
  }
}
utl::info FLW 9704 "Strengthened $strengthened clock drivers over 0.20 ns of slew at slow"

# Delay the early gated branches
source [file join $::env(ECO_FLOW_DIR) eco_branches.tcl]
puts "eco: shift mode before"
report_worst_slack -min -digits 3
set hold_before [hold_cell_count $block]
repair_timing -hold -hold_margin 0.05
utl::info FLW 9703 "Hold repair in the shift mode added [expr {[hold_cell_count $block] - $hold_before}] hold cells"

# Functional constraints
read_sdc $::env(BDM_FUNC_SDC)
set_propagated_clock [all_clocks]
puts "eco: functional mode before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Strengthen the drivers of nets over their slew or capacitance limit
# These are long nets to the macros' pins, whose routes run further than the
# estimates at global route gave. repair_design would split them with weak
# repeaters placed from estimates again, so each driver that is a buffer or
# an inverter is resized to the strongest of its kind, and any other driver
# gets a strong buffer beside it.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $violations "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line match pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name $driver] $net
  }
}
set resized 0
set buffered 0
dict for {driver_name net} $drivers {
  set cell [get_cells -of_objects [get_pins $driver_name]]
  set master [get_property $cell ref_name]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $master match kind]} {
    if {$master ne "sg13g2_${kind}_16"} {
      replace_cell $cell sg13g2_${kind}_16
      incr resized
    }
  } else {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_16 \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net
    incr buffered
  }
}
utl::info FLW 9702 "Resized $resized drivers and buffered $buffered nets over their slew or capacitance limit"

# Repair setup, then hold
repair_timing -setup -setup_margin 0.05
set hold_before [hold_cell_count $block]
repair_timing -hold -hold_margin 0.05
utl::info FLW 9703 "Hold repair in the functional mode added [expr {[hold_cell_count $block] - $hold_before}] hold cells"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute the nets whose pins were added, moved or resized
set after [net_signatures]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 9701 "ECO touched $touched nets"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the rerouted nets
# Each round's route can leave a new violation on a net that it moved, as
# the long Metal3 runs from the south AHB pins to their input buffers did in
# run 43, so the rounds go on while any net is left, six at most, and the
# diodes leave a margin of 20% below the ratio. A net still left after the
# last round is reported here and by sign-off's antenna check.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 6} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr antenna_rounds
}
set antenna_left [check_antennas -report_violating_nets]
if {$antenna_left} {
  utl::warn FLW 9714 "$antenna_left antenna violations left after $antenna_rounds rounds of repair"
} else {
  utl::info FLW 9714 "No antenna violation left after $antenna_rounds rounds of repair"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULT_ODB)
