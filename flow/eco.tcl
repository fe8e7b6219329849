# ECO stage 4: setup and hold repair in the functional mode, antennas and fill
#
# Reads stage 3's database with sign-off's extraction of it. Repair at global
# route saw the SRAM clock branches and a few long nets more kindly than
# extraction does, so the last misses are mended here on the extracted wires,
# each with a 0.05 ns margin. Slew and capacitance misses were mended in
# stage 1; any left are reported here and judged by sign-off, which extracts
# the result again.

source [file join $::env(ECO_FLOW_DIR) eco_common.tcl]
eco_open $::env(ECO_SOURCE_ODB) $::env(ECO_SPEF_DIR)
set block [ord::get_db_block]

eco_mode $::env(BDM_FUNC_SDC)
puts "eco: functional mode before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Repair setup, then hold
# The hold repair times whatever the setup repair changed on the resizer's
# own view of those nets, so the setup repair's changes are counted.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0.05
set setup_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr setup_changes
  }
}
utl::info FLW 9715 "Setup repair in the functional mode added or resized $setup_changes cells"
set hold_before [eco_hold_cell_count]
repair_timing -hold -hold_margin 0.05
eco_hold_leftovers 0.05
utl::info FLW 9703 "Hold repair in the functional mode added [expr {[eco_hold_cell_count] - $hold_before}] hold cells"

eco_place_and_route eco_route_drc.rpt

# Repair antennas on the rerouted nets
# Each round's route can leave a new violation on a net that it moved, as
# the long Metal3 runs from the south AHB pins to their input buffers did in
# run 43, so the rounds go on while any net is left, six at most, and the
# diodes leave a margin of 20% below the ratio. A net still left after the
# last round is reported here and by sign-off's antenna check.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 6} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$::eco_route_args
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
