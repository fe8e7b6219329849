# ECO stage 1: slow clock edges, slew and capacitance, fanout
#
# Reads the routed database with sign-off's extraction of it, takes every
# decision of this stage on those wires, then changes the netlist, and
# legalizes and routes the changes for the next stage's extraction.

source [file join $::env(ECO_FLOW_DIR) eco_common.tcl]
eco_open $::env(ECO_SOURCE_ODB) $::env(ECO_SPEF_DIR)
set block [ord::get_db_block]
eco_mode $::env(BDM_FUNC_SDC)
puts "eco: clock stage before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Clock buffers that give a slow edge
# A lockup or trim driver tuned for its arrival can end as a weak buffer on
# a long net, over the 150 ps clock-pin slew limit at the typical corner. Each
# buffer that drives a clock pin with more than 0.20 ns of slew at the slow
# corner (about 0.12 ns at typical) becomes sg13g2_buf_8.
set slow_edge 0.20
set weak_drivers {}
set driver_names [dict create]
foreach pin [get_pins -hierarchical * -filter "is_clock"] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $slow_edge} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![dict exists $driver_names $name] && [regexp {^sg13g2_buf_[124]$} [get_property $cell ref_name]]} {
      dict set driver_names $name 1
      lappend weak_drivers $name
    }
  }
}

# Clock gates that give a slow edge
# The kit's only gate with a test enable, sg13g2_slgcp_1, can't be resized.
# Placed far from the root of its gated tree it drives a long net, and its
# registers then arrive late enough to set the clock's latest sink, which
# the branch delays of the next stage would chase. Each gate whose output
# has more than 0.20 ns of slew at the slow corner gets sg13g2_buf_8 beside
# it, driving that net.
set slow_gates {}
foreach gate [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
  set output [get_pins -of_objects $gate -filter "name == GCLK"]
  set slew [get_property $output slew_max]
  if {$slew > $slow_edge} {
    dict set driver_names [get_full_name $gate] 1
    lappend slow_gates [list [get_full_name $gate] [get_full_name [get_nets -of_objects $output]] $slew]
  }
}

# Drivers of nets over their slew or capacitance limit
# These are long nets to the macros' pins, whose routes run further than the
# estimates at global route gave. repair_design would split them with weak
# repeaters placed from estimates again, so each driver that is a buffer or
# an inverter is resized to the strongest of its kind, and any other driver
# gets a strong buffer beside it.
report_check_types -max_slew -max_capacitance -violators
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set overloaded [dict create]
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
    set cell_name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $driver_names $cell_name]} {
      dict set overloaded [get_full_name $driver] [get_full_name $net]
    }
  }
}

# Apply the decisions
foreach name $weak_drivers {
  replace_cell [get_cells $name] sg13g2_buf_8
}
utl::info FLW 9704 "Strengthened [llength $weak_drivers] clock drivers over $slow_edge ns of slew at slow"

foreach entry $slow_gates {
  lassign $entry gate_name net_name slew
  insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 \
    -location [eco_location [sta::sta_to_db_inst [get_cells $gate_name]]] \
    -buffer_name eco_gate_buffer -net_name eco_gate_net
  utl::info FLW 9707 [format "%s: %.3f ns of slew at its output, buffered" $gate_name $slew]
}
utl::info FLW 9708 "Buffered [llength $slow_gates] clock gates over $slow_edge ns of slew at slow"

set resized 0
set buffered 0
dict for {driver_name net_name} $overloaded {
  set cell [get_cells -of_objects [get_pins $driver_name]]
  set master [get_property $cell ref_name]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $master match kind]} {
    if {$master ne "sg13g2_${kind}_16"} {
      replace_cell $cell sg13g2_${kind}_16
      incr resized
    }
  } else {
    insert_buffer -net $net_name -buffer_cell sg13g2_buf_16 \
      -location [eco_location [sta::sta_to_db_inst $cell]] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net
    incr buffered
  }
}
utl::info FLW 9702 "Resized $resized drivers and buffered $buffered nets over their slew or capacitance limit"

# Share out the loads of nets over the fanout limit
source [file join $::env(ECO_FLOW_DIR) eco_fanout.tcl]

eco_place_and_route eco_clock_route_drc.rpt
write_db $::env(ECO_RESULT_ODB)
