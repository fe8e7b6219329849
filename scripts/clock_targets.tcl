# Clock insertion delay, skew and slew

source [file join [file dirname [info script]] clock_session.tcl]
set script clock_targets

# Clock-path slew limits that the constraints set, by clock name
proc clock_path_limits {script constraints} {
  set handle [open $constraints]
  set text [read $handle]
  close $handle
  set limits {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]} {
      continue
    }
    set limit ""
    set clocks {}
    foreach word [uplevel #0 "list $arguments"] {
      if {[string is double -strict $word]} {
        set limit $word
      } elseif {![string match -* $word]} {
        lappend clocks {*}[lmap clock $word {get_name $clock}]
      }
    }
    if {$limit eq "" || $clocks eq {}} {
      give_up $script "unreadable limit in $constraints: $line"
    }
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $limit < [dict get $limits $clock]} {
        dict set limits $clock $limit
      }
    }
  }
  return $limits
}

# Measure one corner and mode
if {[info exists env(BDM_CORNER)]} {
  set corner $env(BDM_CORNER)
  set mode $env(BDM_MODE)
  open_session $script $corner $mode
  set groups [schedule_groups $script]

  # Measure latency and skew of each clock
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set sinks [unscheduled_sinks $clock $groups]
    lassign [arrival_summary $script $sinks] count mean least greatest
    puts [format "%s: %s %s %s unscheduled: %d sinks, mean %.3f ns, least %.3f ns, greatest %.3f ns" \
      $script $corner $mode $clock $count $mean $least $greatest]
    dict for {group pins} $groups {
      if {$clock in [clock_names [lindex $pins 0]]} {
        lappend sinks {*}$pins
      }
    }
    lassign [arrival_summary $script $sinks] count mean least greatest
    puts [format "%s: %s %s %s every sink: %d sinks, greatest %.3f ns" \
      $script $corner $mode $clock $count $greatest]
  }

  # Read the slew at every pin of the clock network
  set limits [clock_path_limits $script [constraints_file $mode]]
  if {[dict size $limits] == 0} {
    puts "$script: $corner $mode slew: no clock-path limit set"
    exit 0
  }
  set checked 0
  set over 0
  set worst 0.0
  set worst_pin none
  foreach pin [get_pins -hierarchical *] {
    set clocks [clock_names $pin]
    if {$clocks eq {}} {
      continue
    }
    set limit [tcl::mathfunc::min {*}[lmap clock $clocks {
      expr {[dict exists $limits $clock] ? [dict get $limits $clock] : 1e9}
    }]]
    set slew [get_property $pin slew_max]
    incr checked
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "%s: %s %s slew %.3f ns over %.3f ns at %s" $script $corner $mode $slew $limit [get_full_name $pin]]
      }
    }
  }
  puts [format "%s: %s %s slew: %d clock pins, worst %.3f ns at %s, %d over the limit" \
    $script $corner $mode $checked $worst $worst_pin $over]
  exit 0
}

# Find the modes whose constraints limit clock-path slew
set slew_modes {}
foreach mode {func shift} {
  require_file $script [constraints_file $mode]
  set handle [open [constraints_file $mode]]
  if {[regexp -line {^\s*set_max_transition\s.*-clock_path} [read $handle]]} {
    lappend slew_modes $mode
  }
  close $handle
}
puts "$script: clock-path slew limited in modes: [expr {$slew_modes eq {} ? "none" : $slew_modes}]"

# Judge one figure
set misses 0
proc judge {condition message} {
  upvar #0 misses misses script script
  if {[uplevel 1 [list expr $condition]]} {
    puts "$script: ok   $message"
  } else {
    puts "$script: MISS $message"
    incr misses
  }
}

# Measure each corner and mode
foreach corner {slow fast} {
  foreach mode [lsort -unique [concat func $slew_modes]] {
    set output [run_session $script $corner $mode]

    # Judge latency and skew in the functional mode
    foreach line [split $output \n] {
      if {$mode eq "func" && [regexp {^clock_targets: \w+ \w+ (\w+) unscheduled: (\d+) sinks, mean (\S+) ns, least (\S+) ns, greatest (\S+) ns$} \
            $line -> clock count mean least greatest]} {
        set seen($corner,$clock) 1
        set skew [expr {$greatest - $least}]
        judge {$skew <= 0.6} [format "%s %s skew %.3f ns over %d unscheduled sinks, limit 0.6 ns" $corner $clock $skew $count]
        if {$corner eq "slow" && $clock eq "clk_core"} {
          judge {$mean >= 1.8 && $mean <= 2.4} [format "slow clk_core mean latency %.3f ns, window 1.8 to 2.4 ns" $mean]
        }
      }
      if {$mode eq "func" && $corner eq "slow"
          && [regexp {^clock_targets: \w+ \w+ clk_core every sink: (\d+) sinks, greatest (\S+) ns$} $line -> count greatest]} {
        set seen(insertion) 1
        judge {$greatest <= 2.7} [format "slow clk_core insertion delay %.3f ns over %d sinks, limit 2.7 ns" $greatest $count]
      }
      if {$mode in $slew_modes && [regexp {^clock_targets: \w+ \w+ slew: (\d+) clock pins, worst (\S+) ns at (\S+), (\d+) over} \
            $line -> checked worst worst_pin over]} {
        judge {$checked > 0 && $over == 0} [format "%s %s clock slew worst %.3f ns at %s, %d of %d pins over" $corner $mode $worst $worst_pin $over $checked]
        set seen($corner,$mode) 1
      }
    }
    foreach clock {clk_core clk_smp hclk} {
      if {$mode eq "func" && ![info exists seen($corner,$clock)]} {
        judge 0 "$corner $clock: no latency figures from the session"
      }
    }
    if {$mode eq "func" && $corner eq "slow" && ![info exists seen(insertion)]} {
      judge 0 "slow clk_core: no insertion delay from the session"
    }
    if {$mode in $slew_modes && ![info exists seen($corner,$mode)]} {
      judge 0 "$corner $mode: no slew figures from the session"
    }
  }
}

if {$misses} {
  puts "$script: FAIL, $misses misses"
  exit 1
}
puts "$script: PASS, insertion delay, mean latency, skew and clock slew within their limits"
