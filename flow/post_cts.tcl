# Clock schedule and repair after the tree

# The flow sources this file inside a procedure, so the state that the
# procedures below share is global.
global block db dbu macro_master capture_pattern tuning_candidates driver_candidates driver_cells \
  macro_offsets macro_branches
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
set capture_pattern u_buffer_?.read_capture_q*

# Cells of the branches and of the capture leaves
# Tuning candidates run from the fastest to the slowest.
set repeater_master sg13g2_buf_16
set repeater_spacing 650.0
set tuning_candidates {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set capture_cluster_size 8

# A cell that drives clock pins is always a buffer. Delay cells driving the
# macros' clock pins gave 0.24 ns of slew at A_CLK, which raised the macros'
# hold time, and 0.42 ns on the lockup latches; their delay also came out
# 0.25 ns later after routing than the placement estimate gave. Delay cells
# only drive the next cell of a branch.
set driver_candidates {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set driver_cells [dict create]

# Planned offsets at the slow corner, from the mean of the unscheduled sinks
set macro_offsets {clk_core -0.30 clk_smp -0.60}
set capture_offset 0.0

# Time the built tree with propagated clocks
# The mode constraints are read only for repair, because OpenSTA can't
# remove an input delay once it has a reference pin. Until then the
# placement constraints serve, without their planned offsets.
set_propagated_clock [all_clocks]
set macro_cells [get_cells -hierarchical -filter "ref_name == $macro_master" *]
unset_clock_latency [concat [get_pins -of_objects $macro_cells -filter "name == B_CLK"] \
  [get_pins -of_objects $macro_cells -filter "name == A_CLK"] \
  [get_pins -of_objects [get_cells -hierarchical $capture_pattern] -filter "name == CLK"]]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrival_spread {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Clock pins of one clock outside the scheduled groups
proc unscheduled_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match $::capture_pattern [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc report_group {label pins target} {
  puts [format "schedule: %-24s %4d sinks, mean %.3f ns, target %.3f ns, spread %.3f ns" \
    $label [llength $pins] [mean_arrival $pins] $target [arrival_spread $pins]]
}

# Add a placed cell whose output drives a new clock net
proc add_stage {master_name name x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block $name]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $inst
}

# Swap a cell's master and estimate its nets again
# replace_cell drops the parasitics of the nets on the cell, and the
# arrivals read without them come out early by the wire delay.
proc swap_cell {cell master} {
  replace_cell [get_cells [$cell getName]] $master
  foreach pin_name {A X} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [$cell getName]/$pin_name]]
  }
}

# Choose the cells that bring a group's sinks nearest its target
# Each cell in turn takes the candidate that leaves the least error with the
# others held. Two passes settle a trim cell and the driver behind it.
proc tune_cells {cells pins target} {
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach cell $cells {
      set best ""
      set candidates $::tuning_candidates
      if {[dict exists $::driver_cells [$cell getName]]} {
        set candidates $::driver_candidates
      }
      foreach master $candidates {
        swap_cell $cell $master
        set error [expr {[mean_arrival $pins] - $target}]
        if {$best eq "" || abs($error) < abs([lindex $best 1])} {
          set best [list $master $error]
        }
      }
      swap_cell $cell [lindex $best 0]
    }
  }
  return [list [lmap cell $cells {[$cell getMaster] getName}] [lindex $best 1]]
}

# Split a set of pins in two across its longer side until each part is small
proc clusters_of {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [clusters_of $first $size] [clusters_of $second $size]]
}

# Latest arrival of a clock's branches against their target, with the
# branch cells at their fastest
proc branch_lateness {clock} {
  set target [expr {[mean_arrival [unscheduled_pins $clock]] + [dict get $::macro_offsets $clock]}]
  set lateness -1e9
  dict for {label branch} $::macro_branches {
    lassign $branch cells branch_clock pins
    if {$branch_clock ne $clock} {
      continue
    }
    foreach cell $cells {
      swap_cell $cell [lindex $::tuning_candidates 0]
    }
    set lateness [expr {max($lateness, [mean_arrival $pins] - $target)}]
  }
  return $lateness
}

# Drive each clock from a strong buffer at its port
# The tree builder leaves the port to drive the long wire to its first
# buffer, which gave a slow edge there (0.87 ns of slew on clk_smp).
foreach clock {clk_core clk_smp hclk} {
  set port [$block findBTerm $clock]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 10.0}]] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_port
}

# Split tree nets over the fanout limit
# The tree builder gave the gated nets of the event queue sixteen loads,
# twice the kit's limit, so their loads are shared out over new buffers.
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $loads] > 8} {
    lappend crowded [list $net $loads]
  }
}
set split 0
foreach entry $crowded {
  lassign $entry net loads
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 1 $loads]
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]) / $dbu}]
    set buffer [add_stage $repeater_master clock_split_$split $x $y $net]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]
    }
    incr split
  }
}
utl::info FLW 9505 "Split [llength $crowded] tree nets over eight loads with $split buffers"

# Hang each tree on root delay cells behind its port buffer
# The macro branches start ahead of them. They are tuned once the branches
# exist, so that the farthest branch can still arrive early by its offset
# and the three trees arrive together, which the shift mode times as one
# clock. hclk has the smallest tree and needs the most delay.
set root_delays {}
foreach {clock stages} {clk_core 1 clk_smp 2 hclk 3} {
  set port_buffer [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  lassign [$port_buffer getLocation] x y
  for {set k 1} {$k <= $stages} {incr k} {
    set net [[$port_buffer findITerm X] getNet]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 6.0 * $k}]] \
      -buffer_name ${clock}_root_delay -net_name ${clock}_tree
  }
  set cells {}
  set net [[$port_buffer findITerm X] getNet]
  for {set k 1} {$k <= $stages} {incr k} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set cell [$iterm getInst]
      }
    }
    lappend cells $cell
    set net [[$cell findITerm X] getNet]
  }
  dict set root_delays $clock $cells
  dict set driver_cells [[lindex $cells end] getName] 1
}
estimate_parasitics -placement

# Measure the unscheduled means
set reference {}
foreach clock {clk_core clk_smp hclk} {
  set pins [unscheduled_pins $clock]
  dict set reference $clock [mean_arrival $pins]
  report_group "$clock unscheduled" $pins [dict get $reference $clock]
}

# Group the macro clock pins by clock and side
set pins_by_side {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set clock [expr {$pin_name eq "B_CLK" ? "clk_core" : "clk_smp"}]
  set side [expr {$x < [[$block getCoreArea] xCenter] ? "west" : "east"}]
  dict lappend pins_by_side [list $clock $side] [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Build one branch for each channel from the port buffer
# The two macros of a channel face each other, so its pins of one port are
# neighbours in height. The repeaters follow the path from the port to the
# channel's mouth and then along the channel, so a longer branch gets more.
# The first one stands beside the port buffer, which then drives short wires.
set macro_branches {}
set channel_points {}
foreach clock {clk_core clk_smp} {
  set port_buffer [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  set tap_net [[$port_buffer findITerm X] getNet]
  lassign [$port_buffer getLocation] tap_x tap_y
  set tap_x [expr {$tap_x / double($dbu)}]
  set tap_y [expr {$tap_y / double($dbu)}]

  foreach side {west east} {
    set members [lsort -real -index 2 [dict get $pins_by_side [list $clock $side]]]
    foreach {lower upper} $members {
      set pin_x [lindex $lower 1]
      set channel_y [expr {([lindex $lower 2] + [lindex $upper 2]) / 2.0}]
      set macro_box [[[lindex $lower 0] getInst] getBBox]
      if {$side eq "west"} {
        set mouth_x [expr {[$macro_box xMax] / double($dbu) + 45.0}]
      } else {
        set mouth_x [expr {[$macro_box xMin] / double($dbu) - 45.0}]
      }
      set label ${clock}_${side}_[expr {round($channel_y)}]

      # Lay the repeaters along the path
      set legs [list [list $tap_x $tap_y $mouth_x $channel_y] [list $mouth_x $channel_y $pin_x $channel_y]]
      set length 0.0
      foreach leg $legs {
        lassign $leg x0 y0 x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set first_stage 40.0
      set stages [expr {1 + int(ceil(($length - $first_stage) / $repeater_spacing))}]
      set net $tap_net
      for {set k 1} {$k <= $stages} {incr k} {
        set along [expr {$first_stage + ($length - $first_stage) * ($k - 1) / double($stages - 1)}]
        foreach leg $legs {
          lassign $leg x0 y0 x1 y1
          set leg_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          if {$along <= $leg_length + 1e-6 || $leg eq [lindex $legs end]} {
            set fraction [expr {$leg_length > 0 ? min(1.0, $along / $leg_length) : 1.0}]
            set x [expr {$x0 + ($x1 - $x0) * $fraction}]
            set y [expr {$y0 + ($y1 - $y0) * $fraction}]
            break
          }
          set along [expr {$along - $leg_length}]
        }
        if {$k < $stages} {
          set repeater [add_stage $repeater_master ${label}_$k $x $y $net]
          set net [[$repeater findITerm X] getNet]
        }
      }

      # End the branch with two trim cells and a driver, which set its arrival
      set trim [add_stage $repeater_master ${label}_trim $x $y $net]
      set second_trim [add_stage $repeater_master ${label}_second_trim $x $y [[$trim findITerm X] getNet]]
      set driver [add_stage $repeater_master ${label}_driver $x $y [[$second_trim findITerm X] getNet]]
      dict set driver_cells [$driver getName] 1
      [lindex $lower 0] connect [[$driver findITerm X] getNet]
      [lindex $upper 0] connect [[$driver findITerm X] getNet]
      set pins [lmap member [list $lower $upper] {
        get_pins [[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]
      }]
      dict set macro_branches $label [list [list $trim $second_trim $driver] $clock $pins]
      if {$clock eq "clk_core"} {
        dict set channel_points $label [list $x $y $net]
      }
    }
  }
}
utl::info FLW 9502 "Built [dict size $macro_branches] macro clock branches"

# Give the capture registers a tree of their own
# Each channel's capture registers hang on the clk_core branch of that
# channel, ahead of its macro cells, through two trim cells and a strong
# buffer that drives the length of the channel. Clusters of up to eight
# registers then get a trim cell and a driver each, so every leaf net holds
# capture registers alone.
set capture_pins [get_pins -of_objects [get_cells -hierarchical $capture_pattern] -filter "name == CLK"]
set capture_by_channel {}
foreach pin $capture_pins {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
  set nearest ""
  dict for {label point} $channel_points {
    lassign $point x y
    set distance [expr {abs($px / double($dbu) - $x) + abs($py / double($dbu) - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $label $distance]
    }
  }
  dict lappend capture_by_channel [lindex $nearest 0] $pin
}
set capture_channels {}
set emptied_nets {}
dict for {label pins} $capture_by_channel {
  lassign [dict get $channel_points $label] x y branch_net
  set channel_trim [add_stage $repeater_master ${label}_capture_trim $x $y $branch_net]
  set second_trim [add_stage $repeater_master ${label}_capture_second_trim $x $y [[$channel_trim findITerm X] getNet]]
  set channel_buffer [add_stage $repeater_master ${label}_capture $x $y [[$second_trim findITerm X] getNet]]
  set channel_net [[$channel_buffer findITerm X] getNet]
  set leaves {}
  set index 0
  foreach cluster [clusters_of $pins $capture_cluster_size] {
    set cx 0.0
    set cy 0.0
    foreach pin $cluster {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set cx [expr {$cx + $px / double($dbu) / [llength $cluster]}]
      set cy [expr {$cy + $py / double($dbu) / [llength $cluster]}]
    }
    set leaf_trim [add_stage sg13g2_buf_4 ${label}_leaf_trim_$index $cx $cy $channel_net]
    set driver [add_stage sg13g2_buf_4 ${label}_capture_$index $cx $cy [[$leaf_trim findITerm X] getNet]]
    dict set driver_cells [$driver getName] 1
    foreach pin $cluster {
      set iterm [sta::sta_to_db_pin $pin]
      dict set emptied_nets [$iterm getNet] 1
      $iterm disconnect
      $iterm connect [[$driver findITerm X] getNet]
    }
    lappend leaves [list [list $leaf_trim $driver] $cluster]
    incr index
  }
  lappend capture_channels [list [list $channel_trim $second_trim] $pins $leaves]
}

# Clock the capture group's lockup latches from the channel
# The latches that lead the chains into and out of the capture group sit
# deep in the channels, where their tree leaves arrive up to 0.3 ns after
# the mean. Each channel's latches get two trim cells and a driver of their
# own on the channel's branch, tuned to the mean of the unscheduled sinks like
# any other register. The channel net itself already drives eight leaves.
set lockup_groups {}
foreach inst [get_cells scan_lockup_clk_core_to_clk_core_*] {
  lassign [[sta::sta_to_db_inst $inst] getLocation] px py
  set nearest ""
  dict for {label point} $channel_points {
    lassign $point x y
    set distance [expr {abs($px / double($dbu) - $x) + abs($py / double($dbu) - $y)}]
    if {$distance < 500.0 && ($nearest eq "" || $distance < [lindex $nearest 1])} {
      set nearest [list $label $distance]
    }
  }
  if {$nearest ne ""} {
    dict lappend lockup_groups [lindex $nearest 0] [get_pins -of_objects $inst -filter "name == GATE_N"]
  }
}
set lockup_drivers {}
foreach channel $capture_channels {
  set channel_trim [lindex $channel 0 0]
  set label [string map {_capture_trim ""} [$channel_trim getName]]
  if {![dict exists $lockup_groups $label]} {
    continue
  }
  set pins [dict get $lockup_groups $label]
  lassign [$channel_trim getLocation] x y
  set trim [add_stage $repeater_master ${label}_lockup_trim [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [[$channel_trim findITerm A] getNet]]
  set second_trim [add_stage $repeater_master ${label}_lockup_second_trim [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [[$trim findITerm X] getNet]]
  set driver [add_stage sg13g2_buf_4 ${label}_lockup [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [[$second_trim findITerm X] getNet]]
  dict set driver_cells [$driver getName] 1
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set emptied_nets [$iterm getNet] 1
    $iterm disconnect
    $iterm connect [[$driver findITerm X] getNet]
  }
  lappend lockup_drivers [list [list $trim $second_trim $driver] $pins]
}

# Remove tree buffers left without loads
set removed 0
foreach net [dict keys $emptied_nets] {
  if {[llength [$net getITerms]] == 1} {
    set leaf_buffer [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 9503 "Put [llength $capture_pins] capture registers on leaf nets of their own in [llength $capture_channels] channels, $removed emptied tree buffers removed"
utl::info FLW 9504 "Moved the lockup latches of [llength $lockup_drivers] channels onto drivers of their own"

# Legalize the new cells before their delays are tuned
detailed_placement
estimate_parasitics -placement

# Delay the clk_core tree until its farthest branch can arrive early enough
set root_delay [lindex [dict get $root_delays clk_core] 0]
foreach master $tuning_candidates {
  swap_cell $root_delay $master
  set lateness [branch_lateness clk_core]
  if {$lateness <= 0.0} {
    break
  }
}
dict set reference clk_core [mean_arrival [unscheduled_pins clk_core]]
puts [format "schedule: clk_core root delay %s, mean %.3f ns, latest branch %+.3f ns from target at its fastest" \
  [[$root_delay getMaster] getName] [dict get $reference clk_core] $lateness]

# Bring the other trees to the clk_core mean, hclk early by its offset
# The input delay of hresetn counts from the mean hclk arrival, and its
# crossing into clk_core is bounded without clock latency, so an early hclk
# tree leaves that path its bound. Capture-mode hold from hclk into clk_core
# pays for it (+0.274 ns at fast on release 2.0, run 31).
set tree_offsets {clk_smp 0.0 hclk -0.35}
foreach clock {clk_smp hclk} {
  set pins [unscheduled_pins $clock]
  set target [expr {[dict get $reference clk_core] + [dict get $tree_offsets $clock]}]
  lassign [tune_cells [dict get $root_delays $clock] $pins $target] masters error
  dict set reference $clock [mean_arrival $pins]
  puts [format "schedule: %s root delay %s, mean %.3f ns" $clock $masters [dict get $reference $clock]]
}

# A clk_smp branch that can't arrive early enough at its fastest would keep
# the write pins' hold short, so clk_smp's tree is delayed further until it
# can, at the cost of arriving after the clk_core mean.
set lateness [branch_lateness clk_smp]
set smp_delays [dict get $root_delays clk_smp]
while {$lateness > 0.0} {
  set slowed 0
  foreach cell [lrange $smp_delays 0 end-1] {
    set index [lsearch $tuning_candidates [[$cell getMaster] getName]]
    if {$index >= 0 && $index < [llength $tuning_candidates] - 1} {
      swap_cell $cell [lindex $tuning_candidates [expr {$index + 1}]]
      set slowed 1
      break
    }
  }
  if {!$slowed} {
    break
  }
  set lateness [branch_lateness clk_smp]
}
dict set reference clk_smp [mean_arrival [unscheduled_pins clk_smp]]
puts [format "schedule: clk_smp root delay %s, mean %.3f ns, latest branch %+.3f ns from target at its fastest" \
  [lmap cell $smp_delays {[$cell getMaster] getName}] [dict get $reference clk_smp] $lateness]

# Tune every scheduled group, legalize, and tune again
# Legalizing moves the new cells a little, so the second round settles the
# arrivals on the final positions.
for {set round 1} {$round <= 2} {incr round} {
  foreach clock {clk_core clk_smp} {
    dict set reference $clock [mean_arrival [unscheduled_pins $clock]]
  }
  dict for {label branch} $macro_branches {
    lassign $branch cells clock pins
    set target [expr {[dict get $reference $clock] + [dict get $macro_offsets $clock]}]
    lassign [tune_cells $cells $pins $target] masters error
    puts [format "schedule: round %d %-24s %s, %+.3f ns from target" $round $label $masters $error]
  }
  set capture_target [expr {[dict get $reference clk_core] + $capture_offset}]
  foreach channel $capture_channels {
    lassign $channel channel_trims pins leaves

    # Center the channel on the target with its leaf trims at a middle
    # delay, so that each leaf can then move either way.
    foreach leaf $leaves {
      swap_cell [lindex $leaf 0 0] sg13g2_dlygate4sd1_1
      swap_cell [lindex $leaf 0 1] sg13g2_buf_4
    }
    lassign [tune_cells $channel_trims $pins $capture_target] masters error
    puts [format "schedule: round %d %-24s %s, %d sinks, %+.3f ns from target" \
      $round [[lindex $channel_trims 0] getName] $masters [llength $pins] $error]
    foreach leaf $leaves {
      lassign $leaf cells cluster
      lassign [tune_cells $cells $cluster $capture_target] masters error
      puts [format "schedule: round %d %-24s %s, %d sinks, %+.3f ns from target" \
        $round [[lindex $cells end] getName] $masters [llength $cluster] $error]
    }
  }
  foreach entry $lockup_drivers {
    lassign $entry cells pins
    lassign [tune_cells $cells $pins [dict get $reference clk_core]] masters error
    puts [format "schedule: round %d %-24s %s, %d sinks, %+.3f ns from target" \
      $round [[lindex $cells end] getName] $masters [llength $pins] $error]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Report the schedule
foreach clock {clk_core clk_smp hclk} {
  dict set reference $clock [mean_arrival [unscheduled_pins $clock]]
  report_group "$clock unscheduled" [unscheduled_pins $clock] [dict get $reference $clock]
}
set macro_cells [get_cells -hierarchical -filter "ref_name == $macro_master" *]
report_group sram_read [get_pins -of_objects $macro_cells -filter "name == B_CLK"] \
  [expr {[dict get $reference clk_core] + [dict get $macro_offsets clk_core]}]
report_group sram_write [get_pins -of_objects $macro_cells -filter "name == A_CLK"] \
  [expr {[dict get $reference clk_smp] + [dict get $macro_offsets clk_smp]}]
report_group read_capture $capture_pins [expr {[dict get $reference clk_core] + $capture_offset}]

# Repair hold in the shift mode
# The shift constraints go first, onto a slate cleared of the placement
# constraints, since no input delay has a reference pin yet. The functional
# constraints then replace every clock, case and port delay of the shift
# mode and add the crossing exceptions, without removing anything.
set ::clock_tree_built 1
delete_clock -all
read_sdc $::env(BDM_SHIFT_SDC)
repair_timing_helper -hold

# Repair setup, then hold, in the functional mode
read_sdc $::env(BDM_FUNC_SDC)
repair_timing_helper -setup

# Add hold margin on the SRAM clock pins for the repair
# Placement parasitics put the write pins' hold about 0.2 ns and the read
# pins' 0.1 ns above extraction at the fast corner (median, run 10), and
# registers within 0.03 ns. The pins' uncertainty replaces the clock's
# 0.05 ns until the repair is done.
set sram_hold_pins [dict create \
  0.20 [get_pins -hierarchical -filter "name == A_CLK" *] \
  0.15 [get_pins -hierarchical -filter "name == B_CLK" *]]
dict for {uncertainty pins} $sram_hold_pins {
  set_clock_uncertainty -hold $uncertainty $pins
}
repair_timing_helper -hold
dict for {uncertainty pins} $sram_hold_pins {
  unset_clock_uncertainty -hold $pins
}

# Legalize and connect the supplies of new cells
detailed_placement
check_placement
source [file join [file dirname [info script]] connect_supplies.tcl]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
