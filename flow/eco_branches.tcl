# ECO stage 2: delays ahead of the early gated clock branches
#
# Reads stage 1's database with sign-off's extraction of it, so that the
# arrivals come from the clock edges that stage 1 mended, decides every
# delay, then adds them, and legalizes and routes them for the next stage's
# extraction.

source [file join $::env(ECO_FLOW_DIR) eco_common.tcl]
eco_open $::env(ECO_SOURCE_ODB) $::env(ECO_SPEF_DIR)
eco_mode $::env(BDM_FUNC_SDC)
puts "eco: branch stage before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Clock pins behind a gate, through the buffers of its branch
proc branch_sinks {gate} {
  set sinks {}
  set pins [get_pins -of_objects $gate -filter "name == GCLK"]
  while {[llength $pins]} {
    set driver [lindex $pins 0]
    set pins [lrange $pins 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend pins [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_clock]} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Decide the delays of the gates whose registers arrive early
# The tree builder balances gated branches against the free ones only
# coarsely. A gate whose registers arrive more than 0.40 ns before the latest
# unscheduled register of its clock would take the skew towards the 0.6 ns
# limit, so it gets sg13g2_buf_2 stages ahead of its clock pin, one for each
# 0.09 ns that it is early, three at most.
set branch_limit 0.40
set branch_step 0.09
set delays {}
foreach clock {clk_core clk_smp hclk} {
  set latest 0.0
  set latest_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] || [string match *read_capture_q* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
  }
  utl::info FLW 9709 [format "%s: latest unscheduled register %s at %.3f ns" $clock $latest_pin $latest]
  foreach gate [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    if {[lsearch [lmap c [get_property $clock_pin clocks] {get_name $c}] $clock] < 0} {
      continue
    }
    set arrivals {}
    foreach sink [branch_sinks $gate] {
      lappend arrivals [get_property $sink arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early [expr {$latest - $mean - $branch_limit}]
    if {$early <= 0.0} {
      continue
    }
    set stages [expr {min(3, int(ceil($early / $branch_step)))}]
    lappend delays [list [get_full_name $gate] $stages]
    utl::info FLW 9705 [format "%s: %s arrives %.3f ns before the latest %s register, %d stages added" \
      $clock [get_full_name $gate] [expr {$latest - $mean}] $clock $stages]
  }
}

# Add the stages
foreach entry $delays {
  lassign $entry gate_name stages
  set gate [get_cells $gate_name]
  set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
  set location [eco_location [sta::sta_to_db_inst $gate]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects $clock_pin]] -load_pins $clock_pin \
      -location $location -buffer_name eco_branch_buffer -net_name eco_branch_net
  }
}
utl::info FLW 9706 "Delayed [llength $delays] early gated branches"

eco_place_and_route eco_branches_route_drc.rpt
write_db $::env(ECO_RESULT_ODB)
