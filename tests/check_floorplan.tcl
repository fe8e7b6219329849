# Floorplan and scan check

# Results folder of one flow variant, and the flow's settings
set results $::env(RESULTS_DIR)
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_place.odb"}]
set config_file $::env(FLOW_CONFIG)
set misses 0
proc pass {message} {
  puts "check: ok   $message"
}
proc miss {message} {
  upvar #0 misses misses
  incr misses
  puts "check: MISS $message"
}
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    miss $message
  }
}

# Read the project's own rows of tb/pending, a key without a colon and its reason
set pending [dict create]
if {[file exists tb/pending]} {
  set handle [open tb/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([^\s:]+)\s+(.+)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

# A miss that stands in tb/pending under its key is reported and not counted, and a row that no longer misses fails
proc expect_listed {key condition message} {
  upvar #0 pending pending
  set met [uplevel 1 [list expr $condition]]
  if {![dict exists $pending $key]} {
    expect $met $message
  } elseif {$met} {
    miss "$message, but tb/pending still lists $key"
  } else {
    puts "check: MISS $message (listed in tb/pending as $key)"
  }
}

# Read the floorplan, before placement, and the placed database
foreach file [list $results/2_floorplan.odb $placed_file] {
  if {![file exists $file]} {
    puts "check: MISS no database $file"
    exit 1
  }
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: placed database $placed_file"
proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}
proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# Outline: 2:1, long edge south
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "check: core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
puts [format "check: die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
expect {abs([$core dx] / double([$core dy]) - 2.0) < 0.01} "core is a 2:1 rectangle with its long edge south"
expect {[$die dx] == 2 * [$die dy]} "die is exactly twice as wide as it is high"

# Utilization: cells and macros over the core
proc utilization {target_block} {
  set area 0.0
  foreach inst [$target_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$target_block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}
set floorplan_utilization [utilization [[$floorplan_db getChip] getBlock]]
set placed_utilization [utilization $block]
puts [format "check: utilization %.1f%% at the floorplan, %.1f%% placed" $floorplan_utilization $placed_utilization]
expect_listed floorplan-utilization {abs($floorplan_utilization - 52.0) <= 1.5} "floorplan utilization within 1.5 points of 52%"

# Macros: two columns of four, flush with the north edge
set beam_a {}
set beam_b {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {u_buffer_a[./]} [$inst getName]]} {
    lappend beam_a $inst
  } elseif {[regexp {u_buffer_b[./]} [$inst getName]]} {
    lappend beam_b $inst
  } else {
    miss "macro [$inst getName] belongs to neither beam"
  }
}
expect {[llength $beam_a] == 4 && [llength $beam_b] == 4} "four macros in each beam"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach column [list $beam_a $beam_b] side {west east} {
  set by_height {}
  foreach inst $column {
    lappend by_height [list [[$inst getBBox] yMax] $inst]
  }
  set stack {}
  foreach entry [lsort -integer -decreasing -index 0 $by_height] {
    lappend stack [lindex $entry 1]
  }
  set first [lindex $stack 0]
  expect {[[$first getBBox] yMax] == [$core yMax]} "$side column flush with the north edge"
  foreach inst $stack orientation {R0 MX R0 MX} gap {120 20 120 {}} next [lrange $stack 1 end] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {$side eq "west"} {
      expect {[$box xMin] == [$core xMin]} "$name against the west edge"
    } else {
      expect {[$box xMax] == [$core xMax]} "$name against the east edge"
    }
    expect {[$inst getOrient] eq $orientation} "$name in $orientation, pins toward its channel"
    expect {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed"
    if {$gap ne ""} {
      set measured [um [expr {[$box yMin] - [[$next getBBox] yMax]}]]
      expect {abs($measured - $gap) < 0.01} [format "%s: %.2f um to the macro below, planned %s" $name $measured $gap]
    }
  }

  # Hard blockage over the backs of the two pairs
  set gap_bottom [[[lindex $stack 2] getBBox] yMax]
  set gap_top [[[lindex $stack 1] getBBox] yMin]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] <= $gap_bottom && [$box yMax] >= $gap_top
        && [$box xMin] <= [[$first getBBox] xMin] && [$box xMax] >= [[$first getBBox] xMax]} {
      set covered 1
    }
  }
  expect {$covered} "$side column: hard blockage between the backs of the pairs"
}

# Keep-outs: a 40 um halo on each macro, and no cell or row inside it
set halo [expr {round(40 * $dbu)}]
set intruders 0
set macro_boxes {}
foreach inst [concat $beam_a $beam_b] {
  set halo_box [$inst getHalo]
  expect {$halo_box ne "NULL" && [$halo_box xMin] >= $halo && [$halo_box yMin] >= $halo
          && [$halo_box xMax] >= $halo && [$halo_box yMax] >= $halo} "[$inst getName] has a 40 um halo"
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc inside_keepout {x1 y1 x2 y2 boxes} {
  foreach keepout $boxes {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_boxes]} {
    incr intruders
  }
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_boxes]} {
    incr rows_inside
  }
}
expect {$intruders == 0} "no cell inside a macro halo ($intruders found)"
expect {$rows_inside == 0} "no row inside a macro halo ($rows_inside found)"

# Pins: all on the south edge, in the architecture's order
set ranks {}
foreach bus {
  smp_a_data smp_a_valid smp_a_start clk_smp rst_smp_n smp_b_data smp_b_valid smp_b_start
  scan_in scan_en test_mode clk_core rst_core_n scan_out hclk hresetn
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata
  ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp ahb_irq
  dec_data dec_first dec_last dec_snr dec_valid dec_ready
} {
  lappend ranks "^${bus}(\\\[\\d+\\\])?\$"
}
set pins {}
set off_south 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] != [$die yMin]} {
    incr off_south
  }
  set rank -1
  foreach pattern $ranks {
    if {[regexp $pattern [$bterm getName]]} {
      set rank [lsearch -exact $ranks $pattern]
      break
    }
  }
  lappend pins [list [$box xMin] [$bterm getName] $rank]
}
expect {$off_south == 0} "every signal pin on the south edge ($off_south elsewhere)"
set previous_rank -1
set previous_bus ""
set previous_bit -1
set order_misses {}
set seen_buses {}
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x name rank
  if {$rank < $previous_rank || $rank < 0} {
    lappend order_misses $name
  }
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  if {$bus eq $previous_bus && $bit <= $previous_bit} {
    lappend order_misses $name
  }
  if {$bus ne $previous_bus && [dict exists $seen_buses $bus]} {
    lappend order_misses $name
  }
  dict set seen_buses $bus 1
  set previous_rank $rank
  set previous_bus $bus
  set previous_bit $bit
  if {$name eq "clk_core"} {
    set clock_offset [um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]
  }
}
expect {[llength $order_misses] == 0} "pins west to east in the planned order, buses LSB first ([lrange $order_misses 0 4])"
expect {[info exists clock_offset] && abs($clock_offset) <= 5.0} "clk_core at the middle of the south edge"

# Routing layers
proc config_value {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    return $value
  }
  return ""
}
set tech [[ord::get_db] getTech]
set top_signal [$tech findRoutingLayer [$block getMaxRoutingLayer]]
expect {[config_value $config_file MAX_ROUTING_LAYER] eq "Metal5"} "the flow routes signals up to Metal5"
expect {[$top_signal getName] eq "Metal5"} "the database routes signals up to Metal5"
set top_metal2 [$tech findLayer TopMetal2]
set on_top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $top_metal2} {
        incr on_top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr on_top_metal2
      }
      if {[$bterm getSigType] ni {POWER GROUND} && [$box getTechLayer] ne "NULL"
          && [[$box getTechLayer] getRoutingLevel] > 5} {
        miss "signal pin [$bterm getName] on $layer"
      }
    }
  }
}
expect {$on_top_metal2 == 0} "nothing on TopMetal2 ($on_top_metal2 shapes)"

# Supplies: every cell's supply pins on VDD or VSS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
expect {$unconnected == 0} "every supply pin connected ($unconnected open)"

# Scan: every register a scan flop, on one of eight chains
proc driven_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend loads {*}[driven_loads [[$inst findITerm X] getNet]]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
# Next element of a chain: {inst NAME-OBJECT} or {port OBJECT}
proc chain_next {net} {
  foreach iterm [driven_loads $net] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($pin eq "SCD" && [string match sg13g2_sdfrbpq_* $master])
        || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} {
      set found [chain_next [[[$iterm getInst] findITerm X] getNet]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port $bterm]
  }
  return {}
}
# Spare flops are plain flops by design and are recognized by their name.
set registers 0
set spare_flops 0
set other_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set name [$master getName]
    if {[string match sg13g2_sdfrbpq_* $name]} {
      incr registers
    } elseif {$name eq "sg13g2_dfrbpq_1" && [string match spare_* [$inst getName]]} {
      incr spare_flops
    } elseif {$name ni {sg13g2_slgcp_1 sg13g2_dllrq_1}} {
      lappend other_registers [$inst getName]
    }
  }
}
puts "check: $registers scan flops, $spare_flops spare flops outside the chains"
expect {[llength $other_registers] == 0} "every register is a scan flop or a spare flop ([lrange $other_registers 0 2])"

set chained {}
set lengths {}
set next_of {}
set bad_latches {}
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$k\] is missing"
    continue
  }
  lassign [chain_next [$port getNet]] kind element
  set length 0
  set previous ""
  while {$kind eq "inst"} {
    if {[[$element getMaster] getName] eq "sg13g2_dllrq_1"} {
      set tied 0
      foreach iterm [[[$element findITerm RESET_B] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend bad_latches [$element getName]
      }
    } else {
      incr length
      dict set chained [$element getName] $k
      if {$previous ne ""} {
        dict set next_of [$previous getName] [$element getName]
      }
      set previous $element
    }
    lassign [chain_next [[$element findITerm Q] getNet]] kind element
  }
  if {$kind ne "port" || [$element getName] ne "scan_out\[$k\]"} {
    miss "chain $k does not reach scan_out\[$k\]"
  }
  if {$previous ne ""} {
    dict set next_of [$previous getName] "scan_out\[$k\]"
  }
  lappend lengths $length
}
puts "check: chain lengths $lengths"
expect {[llength $lengths] == 8} "eight chains from scan_in to scan_out"
expect {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced within one register"
expect {[dict size $chained] == $registers} "all $registers scan flops on a chain ([dict size $chained] found)"
expect {[llength $bad_latches] == 0} "every lockup latch has RESET_B tied high ([lrange $bad_latches 0 2])"

# Synchronizers: each first stage is followed in its chain by its own next stage
set first_stages 0
set out_of_order {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {u_sync_[^.]*\.stage|u_reset_[^.]*\.stage\\?\[0\\?\]} $name]
      || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  incr first_stages
  set follower ""
  foreach iterm [driven_loads [[$inst findITerm Q] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      set follower [[$iterm getInst] getName]
    }
  }
  if {![dict exists $next_of $name] || [dict get $next_of $name] ne $follower} {
    lappend out_of_order $name
  }
}
puts "check: $first_stages synchronizer first stages"
expect {$first_stages > 0 && [llength $out_of_order] == 0} "synchronizer stages consecutive and in order ([lrange $out_of_order 0 2])"

# Spare cells: groups of the planned mix, every input tied, every output open
set spare_mix {
  nand2 sg13g2_nand2_1  2
  nor2  sg13g2_nor2_1   2
  inv   sg13g2_inv_1    2
  mux2  sg13g2_mux2_1   1
  a21o  sg13g2_a21o_1   1
  buf   sg13g2_buf_2    1
  flop  sg13g2_dfrbpq_1 1
  tielo sg13g2_tielo    3
  tiehi sg13g2_tiehi    1
}
set spare_reach 150.0
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
set planned_mix {}
foreach {kind master count} $spare_mix {
  lappend planned_mix "$kind $master $count"
}
set spare_groups {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_\d+$} $name -> group kind]} {
    lappend misnamed $name
    continue
  }
  dict lappend spare_groups $group [list $kind [[$inst getMaster] getName] $inst]
}
set spare_cells [llength [concat {*}[dict values $spare_groups]]]
puts "check: [dict size $spare_groups] spare groups, $spare_cells spare cells"
expect {[dict size $spare_groups] > 0} "spare groups present"
expect {[llength $misnamed] == 0} "every spare named spare_GROUP_KIND_N ([lrange $misnamed 0 2])"

set wrong_mix {}
set untied {}
set open_outputs {}
set loose {}
set unprotected {}
set spare_area 0.0
set centres {}
dict for {group cells} $spare_groups {
  set found {}
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign $cell kind master inst
    dict incr found "$kind $master"
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [cell_area $inst]}]
    set x [expr {$x + [um [expr {[$box xMin] + [$box xMax]}]] / 2.0 / [llength $cells]}]
    set y [expr {$y + [um [expr {[$box yMin] + [$box yMax]}]] / 2.0 / [llength $cells]}]
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
      lappend unprotected [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match "spare_${group}_tie*" [[$driver getInst] getName]]} {
          lappend untied [$inst getName]/[$mterm getName]
        }
      } elseif {$kind eq "tielo" && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1}]
        foreach load [$net getITerms] {
          if {![string match "spare_${group}_*" [[$load getInst] getName]]} {
            set loads 9
          }
        }
        if {$loads > 8 || [llength [$net getBTerms]] > 0} {
          lappend loose [$net getName]
        }
      } elseif {$kind ne "tielo" && $net ne "NULL"} {
        lappend open_outputs [$inst getName]/[$mterm getName]
      }
    }
  }
  set counts {}
  dict for {key count} $found {
    lappend counts "$key $count"
  }
  if {[lsort $counts] ne [lsort $planned_mix]} {
    lappend wrong_mix $group
  }
  lappend centres [list $x $y]
}
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    set standard_area [expr {$standard_area + [cell_area $inst]}]
  }
}
if {$standard_area > 0} {
  puts [format "check: spare cells %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $spare_area [expr {100.0 * $spare_area / $standard_area}] $standard_area]
}
expect {[llength $wrong_mix] == 0} "every spare group holds the planned mix ([lrange $wrong_mix 0 2])"
expect {[llength $untied] == 0} "every spare input tied by its group's tie cell ([lrange $untied 0 2])"
expect {[llength $open_outputs] == 0} "every spare output unconnected ([lrange $open_outputs 0 2])"
expect {[llength $loose] == 0} "every spare tie net within its group and eight loads ([lrange $loose 0 2])"
expect {[llength $unprotected] == 0} "every spare but the flops is dont_touch ([lrange $unprotected 0 2])"

# Spare reach: every cell within 150 um of a group's centre
# The groups are binned on a grid of the reach, so a group within reach of
# a cell lies in the cell's bin or next to it.
set bins {}
foreach centre $centres {
  lassign $centre x y
  dict lappend bins [list [expr {int($x / $spare_reach)}] [expr {int($y / $spare_reach)}]] $centre
}
set farthest 0.0
set farthest_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set column [expr {int($x / $spare_reach)}]
  set row [expr {int($y / $spare_reach)}]
  set nearest ""
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach centre [dict get $bins $key] {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  if {$nearest eq "" || $nearest > $spare_reach} {
    set nearest [expr {$nearest eq "" ? 1e9 : $nearest}]
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
puts [format "check: largest distance from a cell to a spare group %.1f um (%s)" $farthest $farthest_cell]
expect {[llength $centres] > 0 && $farthest <= $spare_reach} [format "every cell within %.0f um of a spare group" $spare_reach]

if {$misses} {
  puts "check: FAIL, $misses misses"
  exit 1
}
puts "check: PASS"
