# Global routing capacity

# Narrow the lower layers, which the cells' pins and the short local wires
# crowd. These are set here and not in the floorplan's FASTROUTE_TCL, because
# the placer reads that one and would spread the cells for them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Split each tie net into groups of eight loads
# The netlist keeps one tie cell of each kind, whose nets reach about 2,000
# pins (mostly the macros' BIST inputs and masks) and gave 13 ns of slew. A
# tie cell for every pin would move placed cells after the tree is built, so
# each group of eight neighbouring pins of one macro, or of the cells in one
# area of 100 by 10 um, gets a tie cell of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set tie_count 0
foreach tie [$block getInsts] {
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
    continue
  }
  set output [output_pin $tie]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 9} {
    continue
  }

  # Sort the loads into macros and small areas, each along x
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set key [$inst getName]
    } else {
      set key "band [expr {$y / (10 * $dbu)}] [expr {$x / (100 * $dbu)}]"
    }
    dict lappend groups $key [list $iterm $x $y]
  }

  # Move the tie to its first eight loads and give each further eight a new one
  set kept 0
  dict for {key loads} $groups {
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      lassign [lindex $loads $first] iterm x y
      if {!$kept} {
        $tie setLocation $x $y
        set kept 1
        continue
      }
      set name [$tie getName]_$tie_count
      set split [odb::dbInst_create $block [$tie getMaster] $name]
      set split_net [odb::dbNet_create $block ${name}_net]
      $split setLocation $x $y
      $split setPlacementStatus PLACED
      [output_pin $split] connect $split_net
      foreach load [lrange $loads $first [expr {$first + 7}]] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $split_net
      }
      incr tie_count
    }
  }
}
global_connect
utl::info FLW 9601 "Added $tie_count tie cells, one for each group of eight constant pins"

# Buffer the scan enable
# The functional constraints hold scan_en and test_mode by case analysis, so
# the earlier repairs left the scan enable as one net to every scan flop.
# Lift the case analysis for one repair_design, which buffers it, and restore
# it. Unbuffered, the net also stalls antenna repair for over half an hour.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement

# Rename cells named after a bus bit
# The parasitics written for a cell such as scan_in[1]_input_buffer are not
# read back onto its pins, so its nets would go untimed at sign-off.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[A-Za-z_0-9]+\[\d+\]_} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
  }
}

# Rename nets that share the name of a cell
# Cells added by script can give a cell and its output net one name, and a
# Verilog reader then refuses the written netlist.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# Repair after global routing with margins
# Global-route parasitics read the long read-data and bank-select nets about a
# third below extraction at the slow corner, and setup about 0.5 ns better
# than sign-off, so the repair that follows works to these margins.
set ::env(CAP_MARGIN) 40
set ::env(SLEW_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) 0.3

# Set hold margins by class of endpoint
# Global-route hold slack reads optimistic against extraction. On run 10 the
# error's 95th percentile was under 0.08 ns on registers, scan and ports, but
# 0.28 ns on the SRAM write pins and 0.15 ns on the read pins and the event
# queue's words. The base margin covers the first, and a larger hold
# uncertainty on the clock pins of the others, taken off again after the
# repair, covers the rest. It replaces the clock's 0.05 ns.
set ::env(HOLD_SLACK_MARGIN) 0.08
set ::hold_margin_pins [dict create \
  0.27 [get_pins -hierarchical -filter "name == A_CLK" *] \
  0.12 [concat [get_pins -hierarchical -filter "name == B_CLK" *] \
    [get_pins -of_objects [get_cells u_event_fifo.g_word*.word_q*] -filter "name == CLK"]]]
dict for {uncertainty pins} $::hold_margin_pins {
  set_clock_uncertainty -hold $uncertainty $pins
  utl::info FLW 9602 "Hold uncertainty [format %.2f $uncertainty] ns on [llength $pins] clock pins for the repair"
}
