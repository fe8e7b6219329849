# Scan chain stitching

# ORFS sources this file inside a procedure, so its state lives in a namespace.
namespace eval scan_stitch {
  variable block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set chain_count 8
  set stripe_height 50.0
  set capture_pattern {u_buffer_[ab][./].*read_capture}
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  variable buffer_master [$db findMaster sg13g2_buf_4]

  # Net helpers
  # A driver or source is a pair: iterm or bterm, and the object.
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        return [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list bterm $bterm]
      }
    }
    return {}
  }
  proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [$master getName]]
  }
  proc input_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return [$iterm getNet]
      }
    }
    return "NULL"
  }

  # Find the source of a net behind buffers and inverters
  proc net_source {net} {
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq {} || [lindex $driver 0] eq "bterm"} {
        return $driver
      }
      set inst [[lindex $driver 1] getInst]
      if {![is_repeater [$inst getMaster]]} {
        return $driver
      }
      set net [input_net $inst]
    }
    return {}
  }

  # Name the clock port behind a clock pin, through gates and buffers
  proc clock_root {net} {
    variable clock_roots
    set key [$net getName]
    if {[dict exists $clock_roots $key]} {
      return [dict get $clock_roots $key]
    }
    set root ""
    lassign [net_source $net] kind source
    if {$kind eq "bterm"} {
      set root [$source getName]
    } elseif {$kind eq "iterm"} {
      set gate_clock [[$source getInst] findITerm CLK]
      if {$gate_clock ne "NULL" && [$gate_clock getNet] ne "NULL"} {
        set root [clock_root [$gate_clock getNet]]
      }
    }
    dict set clock_roots $key $root
    return $root
  }
  variable clock_roots {}

  # Sort the scan flops into clock groups
  # The read_capture registers sit on a delayed leaf of clk_core, so they form a
  # group of their own, and a chain enters and leaves it through lockup latches.
  set flops {}
  set group_of {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq_\d$} [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk_core clk_smp hclk}} {
      utl::error FLW 9401 "[$inst getName] is clocked from '$root', not from a clock port"
    }
    if {$root eq "clk_core" && [regexp $capture_pattern [$inst getName]]} {
      set root read_capture
    }
    lappend flops $inst
    dict set group_of [$inst getName] $root
  }

  # Keep each synchronizer whole and in order
  # A first stage takes its D from a port, a tie or another clock's register, and
  # drives the D pin of one register of its own clock and nothing else. A reset
  # synchronizer's first stage is found by its name, since its D comes from
  # logic of its own clock. The stages stay together so that only the last one
  # is followed by a latch, a chain end or another clock.
  set reset_first_stage {u_reset_[^.]*\.stage\\?\[0\\?\]}
  proc single_follower {inst group_of} {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getITerms]] != 2 || [llength [$q_net getBTerms]] != 0} {
      return ""
    }
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [[$iterm getMTerm] getName] eq "D" && [dict exists $group_of [$load getName]]
          && [dict get $group_of [$load getName]] eq [dict get $group_of [$inst getName]]} {
        return $load
      }
    }
    return ""
  }
  proc crosses_into {inst group_of} {
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    if {$kind ne "iterm"} {
      return 1
    }
    set driver [$source getInst]
    set name [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $name]} {
      return 1
    }
    if {[dict exists $group_of [$driver getName]]} {
      return [expr {[dict get $group_of [$driver getName]] ne [dict get $group_of [$inst getName]]}]
    }
    return 0
  }
  set in_unit {}
  set units {}
  foreach inst $flops {
    if {[dict exists $in_unit [$inst getName]]} {
      continue
    }
    if {![crosses_into $inst $group_of] && ![regexp $reset_first_stage [$inst getName]]} {
      continue
    }
    set stages [list $inst]
    set next [single_follower $inst $group_of]
    while {$next ne "" && [llength $stages] < 4} {
      lappend stages $next
      set next [single_follower $next $group_of]
    }
    if {[llength $stages] < 2} {
      continue
    }
    foreach stage $stages {
      dict set in_unit [$stage getName] 1
    }
    lappend units $stages
  }
  set synchronizer_count [llength $units]
  foreach inst $flops {
    if {![dict exists $in_unit [$inst getName]]} {
      lappend units [list $inst]
    }
  }

  # Order each group along horizontal stripes, alternating direction
  proc unit_location {unit} {
    set x 0.0
    set y 0.0
    foreach inst $unit {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]]
  }
  set by_group {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    set stripe [expr {int($y / ($stripe_height * $dbu))}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    dict lappend by_group [dict get $group_of [[lindex $unit 0] getName]] [list $stripe $key $unit]
  }
  set ordered_units {}
  foreach group {clk_core hclk clk_smp read_capture} {
    set ordered {}
    if {[dict exists $by_group $group]} {
      foreach entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $by_group $group]]] {
        lappend ordered [lindex $entry 2]
      }
    }
    dict set ordered_units $group $ordered
  }

  # Take exactly count registers from the front of a list of units
  # A unit that would overshoot is left for the next piece, so pieces hit their
  # size exactly while synchronizers stay whole.
  proc take {units_name count} {
    upvar $units_name units
    set piece {}
    set rest {}
    set taken 0
    foreach unit $units {
      if {$taken + [llength $unit] <= $count} {
        lappend piece $unit
        incr taken [llength $unit]
      } else {
        lappend rest $unit
      }
      if {$taken == $count} {
        set index [expr {[lsearch -exact $units $unit] + 1}]
        set rest [concat $rest [lrange $units $index end]]
        break
      }
    }
    if {$taken != $count} {
      error "could not take $count registers, got $taken"
    }
    set units $rest
    return $piece
  }
  proc size_of {units} {
    set size 0
    foreach unit $units {
      incr size [llength $unit]
    }
    return $size
  }

  # Share every group out over the chains
  # Each chain runs clk_core, hclk, clk_smp, read_capture and clk_core again, so
  # that it starts and ends on an unscheduled clk_core register and the scan
  # ports are timed against clk_core alone. clk_core takes up the balance.
  set total [llength $flops]
  set chain_length [expr {$total / $chain_count}]
  set longer_chains [expr {$total % $chain_count}]
  set pieces {}
  foreach group {hclk clk_smp read_capture} {
    set remaining [dict get $ordered_units $group]
    set group_size [size_of $remaining]
    for {set k 0} {$k < $chain_count} {incr k} {
      set share [expr {$group_size / $chain_count + ($k < $group_size % $chain_count)}]
      dict set pieces $k $group [take remaining $share]
    }
  }
  set remaining [dict get $ordered_units clk_core]
  for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$chain_length + ($k < $longer_chains)}]
    set others 0
    foreach group {hclk clk_smp read_capture} {
      incr others [size_of [dict get $pieces $k $group]]
    }
    set core [take remaining [expr {$length - $others}]]
    set half [expr {[llength $core] / 2}]
    dict set pieces $k head [lrange $core 0 [expr {$half - 1}]]
    dict set pieces $k tail [lrange $core $half end]
  }

  # Port helpers
  proc new_instance {master name near} {
    variable block
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
    return $inst
  }
  proc new_net {name} {
    variable block
    return [odb::dbNet_create $block $name]
  }
  proc port_location {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [$box xMin] [expr {[$box yMax] + 2000}]]
  }

  # Buffer an input port, moving its loads behind the buffer
  proc buffer_input {port_name} {
    variable block
    variable buffer_master
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [new_net $port_name]
      $port connect $port_net
    }
    set inner [new_net "${port_name}_buffered"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [new_instance $buffer_master "${port_name}_input_buffer" [port_location $port]]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
    return $inner
  }

  # Remove a tie cell whose net no longer reaches anything
  proc drop_unused_tie {net} {
    lassign [net_driver $net] kind driver
    if {$kind eq "iterm" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
        && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }

  # Drive an output port from a net through a buffer, in place of its constant
  # A port buffer of this port alone is kept and fed from the net. Otherwise the
  # port gets a net of its own, and the constant keeps its other loads.
  proc drive_output {port_name net} {
    variable block
    variable buffer_master
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    lassign [net_driver $port_net] kind driver
    if {$kind eq "iterm" && [is_repeater [[$driver getInst] getMaster]]
        && [llength [$port_net getBTerms]] == 1} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set constant [$iterm getNet]
          $iterm disconnect
          $iterm connect $net
          drop_unused_tie $constant
        }
      }
      return
    }
    if {$kind eq "iterm" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 9402 "$port_name is already driven by [[$driver getInst] getName]"
    }
    if {[string map {\\ {}} [$port_net getName]] eq $port_name} {
      set constant [new_net "[string map {\[ _ \] {}} $port_name]_constant"]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $constant
      }
      foreach other [$port_net getBTerms] {
        if {$other ne $port} {
          $other disconnect
          $other connect $constant
        }
      }
    } else {
      set constant $port_net
      set port_net [new_net $port_name]
      $port disconnect
      $port connect $port_net
    }
    drop_unused_tie $constant
    set buffer [new_instance $buffer_master "${port_name}_output_buffer" [port_location $port]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }

  # Q net of a register, made if the output was unused
  proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [new_net "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
  }

  # Stitch the chains
  # A lockup latch opens while the launching clock is low, so the next clock's
  # register still sees the old bit. Its reset is tied off, and its name gives
  # the two clocks for the constraints.
  set scan_enable [buffer_input scan_en]
  buffer_input test_mode
  set chain_file [open $::env(RESULTS_DIR)/bdm_scan_chains.txt w]
  set latch_count 0
  set lengths {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set previous_net [buffer_input "scan_in\[$k\]"]
    set previous_inst ""
    set previous_group ""
    set length 0
    foreach part {head hclk clk_smp read_capture tail} {
      foreach unit [dict get $pieces $k $part] {
        foreach inst $unit {
          set group [dict get $group_of [$inst getName]]
          if {$previous_inst ne "" && $group ne $previous_group} {
            set location [$previous_inst getLocation]
            set launch [string map {read_capture clk_core} $previous_group]
            set capture [string map {read_capture clk_core} $group]
            set latch [new_instance $latch_master "scan_lockup_${launch}_to_${capture}_${k}_$latch_count" $location]
            set tie [new_instance $tie_master "scan_tie_${k}_$latch_count" $location]
            set tie_net [new_net "scan_tie_net_${k}_$latch_count"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [output_net $latch Q]
            puts $chain_file "$k latch [$latch getName] $previous_group $group"
            incr latch_count
          }
          [$inst findITerm SCD] connect $previous_net
          [$inst findITerm SCE] connect $scan_enable
          puts $chain_file "$k flop [$inst getName] $group"
          set previous_net [output_net $inst Q]
          set previous_inst $inst
          set previous_group $group
          incr length
        }
      }
    }
    drive_output "scan_out\[$k\]" $previous_net
    lappend lengths $length
  }
  close $chain_file
  global_connect

  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    utl::error FLW 9403 "chain lengths $lengths differ by $spread"
  }
  utl::info FLW 9404 "Stitched $total registers into $chain_count chains ($lengths), $synchronizer_count synchronizers kept in order, $latch_count lockup latches"
}
