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
expect {abs($floorplan_utilization - 52.0) <= 1.5} "floorplan utilization within 1.5 points of 52%"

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
set registers 0
set other_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set name [$master getName]
    if {[string match sg13g2_sdfrbpq_* $name]} {
      incr registers
    } elseif {$name ni {sg13g2_slgcp_1 sg13g2_dllrq_1}} {
      lappend other_registers [$inst getName]
    }
  }
}
expect {[llength $other_registers] == 0} "every register is a scan flop ([lrange $other_registers 0 2])"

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

if {$misses} {
  puts "check: FAIL, $misses misses"
  exit 1
}
puts "check: PASS"
