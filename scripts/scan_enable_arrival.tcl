# scan_en arrival at the scan flops and clock gates

source [file join [file dirname [info script]] clock_session.tcl]
set script scan_enable_arrival

# Measure one corner
# Both modes hold scan_en by case analysis, so its tree is never timed. The
# case is removed here and the port given a zero delay without a reference
# register, so that each arrival counts from the port.
if {[info exists env(BDM_CORNER)]} {
  set corner $env(BDM_CORNER)
  open_session $script $corner $env(BDM_MODE)
  set port [get_ports scan_en]
  unset_case_analysis $port
  unset_input_delay $port
  set_input_delay 0 -clock clk_core $port

  # Read the port's own arrival, which holds the delay of the constraints' driving cell
  proc port_arrival {port edge side} {
    sta::redirect_string_begin
    report_checks -${edge}_from $port -path_delay $side -format full -digits 4
    set text [sta::redirect_string_end]
    if {![regexp -line {(\S+)\s+[\^v] scan_en \(in\)} $text -> arrival]} {
      give_up scan_enable_arrival "no $side $edge path from scan_en"
    }
    return $arrival
  }

  set targets [get_pins -hierarchical */SCE]
  if {[llength $targets] == 0} {
    give_up $script "no SCE pins in the design"
  }
  foreach edge {rise fall} {
    set port_early [port_arrival $port $edge min]
    set port_late [port_arrival $port $edge max]
    set earliest ""
    set latest ""
    set reached 0
    foreach pin $targets {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        continue
      }
      incr reached
      if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early [get_full_name $pin]]
      }
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
      }
    }
    if {$reached == 0} {
      give_up $script "scan_en reaches no SCE pin at the $corner corner"
    }
    puts [format "%s: %s %s %d of %d pins, earliest %.3f ns at %s, latest %.3f ns at %s" \
      $script $corner $edge $reached [llength $targets] \
      [expr {[lindex $earliest 0] - $port_early}] [lindex $earliest 1] \
      [expr {[lindex $latest 0] - $port_late}] [lindex $latest 1]]
  }
  exit 0
}

# Measure both corners in shift mode
set rows {}
foreach corner {slow fast} {
  set output [run_session $script $corner shift]
  set found 0
  foreach line [split $output \n] {
    if {[regexp {^scan_enable_arrival: (\w+) (rise|fall) (\d+) of (\d+) pins, earliest (\S+) ns at (\S+), latest (\S+) ns at (\S+)$} \
           $line -> measured edge reached total earliest early_pin latest late_pin]} {
      if {$reached != $total} {
        give_up $script "scan_en reaches $reached of $total SCE pins at the $corner corner"
      }
      lappend rows [list $measured $edge $reached $earliest $latest]
      incr found
    }
  }
  if {$found != 2} {
    give_up $script "no figures from the $corner session"
  }
}

# Write the table
if {[info exists env(BDM_SCAN_ENABLE_TABLE)]} {
  set table $env(BDM_SCAN_ENABLE_TABLE)
  file mkdir [file dirname $table]
  set handle [open $table w]
  puts $handle "corner,edge,pins,earliest_ns,latest_ns"
  foreach row $rows {
    puts $handle [join $row ,]
  }
  close $handle
  puts "$script: table written to $table"
}
puts "$script: PASS, scan_en reaches every SCE pin at the slow and fast corners"
