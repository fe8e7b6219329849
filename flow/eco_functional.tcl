# Functional ECO on the routed release database

# Libraries by corner
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(ECO_THREADS)

# Sign-off's parasitics of the release layout
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_SET_RC)
set ::clock_tree_built 1

# Note every cell, its place and its pins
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
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Open the routing for new cells
source $::env(ECO_FLOW_DIR)/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
remove_fillers
global_route -start_incremental -allow_congestion

# Read the pins that the patch ties to a constant
set handle [open $::env(ECO_CHANGES)]
set loads {0 {} 1 {}}
set old_nets [dict create]
foreach line [split [read -nonewline $handle] \n] {
  lassign $line inst_name pin_name value old_net
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    utl::error FLW 9710 "No instance $inst_name in the release database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 9711 "$inst_name has no connected pin $pin_name"
  }
  dict incr old_nets [[$iterm getNet] getName]
  dict lappend loads $value $iterm
}
close $handle
dict for {name count} $old_nets {
  utl::info FLW 9712 "$count pins leave $name"
}

# Tie each group of nearby pins to a cell of its own
# A group holds at most eight pins, the kit's fanout limit, all within 30 um
# of its first pin, so that each tie net stays short. The tie cell starts at
# the group's centre and the legalizer then moves it into the nearest gap.
set reach [expr {30 * $dbu}]
set tie_cells {}
foreach {value cell pin} {1 sg13g2_tiehi L_HI 0 sg13g2_tielo L_LO} {
  set sorted {}
  foreach iterm [dict get $loads $value] {
    lassign [[$iterm getInst] getLocation] x y
    lappend sorted [list [expr {$x / $reach}] $y $x $iterm]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $sorted]]]
  set groups {}
  set group {}
  foreach entry $sorted {
    lassign $entry column y x iterm
    if {[llength $group] > 0} {
      lassign [lindex $group 0] first_x first_y
      if {[llength $group] == 8 || abs($x - $first_x) + abs($y - $first_y) > $reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group [list $x $y $iterm]
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  set master [[ord::get_db] findMaster $cell]
  foreach group $groups {
    set index [llength $tie_cells]
    set tie [odb::dbInst_create $block $master eco_tie_$index]
    set net [odb::dbNet_create $block eco_tie_net_$index]
    [$tie findITerm $pin] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    lappend tie_cells $tie
  }
}
utl::info FLW 9713 "Tied [llength [dict get $loads 1]] pins to logic 1 and [llength [dict get $loads 0]] to logic 0 through [llength $tie_cells] tie cells"
global_connect

# Place the tie cells in free sites, every release cell held
proc legalize_new_cells {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]
        && [lindex [dict get $cells_before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new_cells $block $cells_before

# Time both modes on the release parasitics
proc hold_cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}
read_sdc $::env(BDM_SHIFT_SDC)
set_propagated_clock [all_clocks]
puts "eco: shift mode"
report_worst_slack -min -digits 3
set hold_before [hold_cell_count $block]
repair_timing -hold -hold_margin 0.05
utl::info FLW 9703 "Hold repair in the shift mode added [expr {[hold_cell_count $block] - $hold_before}] hold cells"

read_sdc $::env(BDM_FUNC_SDC)
set_propagated_clock [all_clocks]
puts "eco: functional mode"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set hold_before [hold_cell_count $block]
repair_timing -hold -hold_margin 0.05
utl::info FLW 9703 "Hold repair in the functional mode added [expr {[hold_cell_count $block] - $hold_before}] hold cells"
legalize_new_cells $block $cells_before

# Reroute the nets whose pins were added, moved or removed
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
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Stop if a release cell moved or went
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
    dict unset cells_before $name
  }
}
if {[llength $moved] > 0 || [dict size $cells_before] > 0} {
  utl::error FLW 9714 "[llength $moved] release cells changed ([lrange $moved 0 4]) and [dict size $cells_before] went ([lrange [dict keys $cells_before] 0 4])"
}

write_db $::env(ECO_RESULT_ODB)
