# SDC views against sign-off

set script check_sdc_views
set tolerance 0.02

# Allow 1 ps where 2% is less
# Each corner's view counts its port delays from the register that sign-off
# took at that corner, so only rounding is left near zero slack.
set floor 0.001
set corners {slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C}

proc give_up {message} {
  puts "check_sdc_views: FAIL $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    give_up "missing file $path"
  }
}

proc setting {name} {
  global env
  if {![info exists env($name)] || $env($name) eq ""} {
    give_up "$name is not set"
  }
  return $env($name)
}

# Time the requested paths in a plain session
if {[info exists env(BDM_CHECK_CORNER)]} {
  set corner $env(BDM_CHECK_CORNER)
  set mode $env(BDM_CHECK_MODE)
  set views [setting BDM_VIEWS]
  set spef [setting BDM_SPEF_DIR]/$corner.spef
  set cell_lib [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  set sram_corner [string map {m40C m55C} $corner]
  set sram_lib [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
  set constraints $views/bdm_${mode}_[lindex [split $corner _] 0].sdc
  foreach path [list $cell_lib $sram_lib $views/bdm.v $constraints $spef $env(BDM_CHECK_REQUESTS)] {
    require_file $path
  }

  read_liberty $cell_lib
  read_liberty $sram_lib
  read_verilog $views/bdm.v
  link_design bdm
  read_spef $spef
  read_sdc $constraints
  report_parasitic_annotation

  foreach side {max min} {
    puts [format "$script: worst %s %.4f" $side [worst_slack -$side]]
  }

  set handle [open $env(BDM_CHECK_REQUESTS)]
  set requests [read $handle]
  close $handle
  foreach request $requests {
    lassign $request index side start start_is_port end edge
    set from [expr {$start_is_port ? [get_ports $start] : [get_cells $start]}]
    set to [get_pins -quiet $end]
    if {$to eq ""} {
      set to [get_ports $end]
    }
    set ends [find_timing_paths -from $from -${edge}_to $to -path_delay $side]
    if {[llength $ends] == 0} {
      puts "$script: path $index none"
      continue
    }
    set path [lindex $ends 0]
    puts [format "$script: path %d %.4f %.4f %.4f" $index \
      [expr {[$path data_arrival_time] * 1e9}] [expr {[$path data_required_time] * 1e9}] [expr {[$path slack] * 1e9}]]
  }
  exit 0
}

# Read sign-off's worst paths of one report
proc signoff_paths {report side} {
  require_file $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set paths {}
  set path {}
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)( \((input|inout) port)?} $line -> start port]} {
      if {[dict size $path]} {
        give_up "$report: the path from [dict get $path start] has no slack"
      }
      set path [dict create start $start start_is_port [expr {$port ne ""}] side $side]
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
      dict set path end $end
    } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
      dict set path group $group
    } elseif {[regexp {\s([\^v]) (\S+) \((\S+)\)$} $line -> edge pin] && ![dict exists $path arrival]} {
      dict set path pin $pin
      dict set path edge [expr {$edge eq "^" ? "rise" : "fall"}]
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time$} $line -> value] && ![dict exists $path arrival]} {
      dict set path arrival $value
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+data required time$} $line -> value] && ![dict exists $path required]} {
      dict set path required $value
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> value]} {
      dict set path slack $value
      foreach key {start end group pin edge arrival required} {
        if {![dict exists $path $key]} {
          give_up "$report: a path to [dict get $path end] has no $key"
        }
      }
      lappend paths $path
      set path {}
    }
  }
  if {[dict size $path]} {
    give_up "$report: the path from [dict get $path start] has no slack"
  }
  if {[llength $paths] == 0} {
    give_up "$report holds no path"
  }
  return $paths
}

# Read sign-off's worst slacks
proc signoff_worst {facts} {
  require_file $facts
  set handle [open $facts]
  set worst {}
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst"} {
      dict set worst [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $handle
  foreach side {max min} {
    if {![dict exists $worst $side]} {
      give_up "$facts has no worst $side slack"
    }
  }
  return $worst
}

proc within {measured reference floor} {
  global tolerance
  expr {abs($measured - $reference) <= max($tolerance * abs($reference), $floor)}
}

set views [setting BDM_VIEWS]
set spef_dir [setting BDM_SPEF_DIR]
set timing [setting BDM_SIGNOFF_TIMING]
set work [file normalize [expr {[info exists env(BDM_CHECK_WORK)] ? $env(BDM_CHECK_WORK) : "build/check_sdc_views"}]]
file mkdir $work
foreach path [list $views/bdm.v] {
  require_file $path
}
foreach mode {func shift capture} {
  foreach corner $corners {
    require_file $views/bdm_${mode}_[lindex [split $corner _] 0].sdc
  }
}
foreach corner $corners {
  require_file $spef_dir/$corner.spef
}
puts "$script: views from $views, parasitics from $spef_dir, sign-off timing from $timing"

set failures 0
set compared 0
set largest 0.0
foreach mode {func shift capture} {
  foreach corner $corners {
    set paths [concat \
      [signoff_paths $timing/$mode/$corner/setup.rpt max] \
      [signoff_paths $timing/$mode/$corner/hold.rpt min]]
    set worst [signoff_worst $timing/$mode/$corner/sta.tsv]

    # Ask for sign-off's paths by their ends
    set requests {}
    set index 0
    foreach path $paths {
      lappend requests [list $index [dict get $path side] [dict get $path start] [dict get $path start_is_port] \
        [dict get $path pin] [dict get $path edge]]
      incr index
    }
    set request_file $work/${mode}_$corner.paths
    set handle [open $request_file w]
    puts $handle $requests
    close $handle

    # Run a fresh session
    puts "$script: $mode $corner: timing [llength $paths] of sign-off's paths"
    set env(BDM_CHECK_MODE) $mode
    set env(BDM_CHECK_CORNER) $corner
    set env(BDM_CHECK_REQUESTS) $request_file
    set log $work/${mode}_$corner.log
    set failed [catch {exec sta -no_init -no_splash -threads 4 -exit [info script] >& $log} message]
    unset env(BDM_CHECK_MODE) env(BDM_CHECK_CORNER) env(BDM_CHECK_REQUESTS)
    set handle [open $log]
    set output [read $handle]
    close $handle
    if {$failed || [regexp -line {^(Error|check_sdc_views: FAIL).*$} $output line]} {
      if {![info exists line]} {
        set line $message
      }
      give_up "$mode $corner session did not finish ($line), see $log"
    }
    if {[regexp {Found (\d+) unannotated drivers} $output -> count]} {
      puts "$script: $mode $corner: $count drivers without parasitics"
    }

    # Compare the worst slacks
    foreach side {max min} {
      if {![regexp -line "^$script: worst $side (\\S+)\$" $output -> measured]} {
        give_up "$mode $corner: no worst $side slack in $log"
      }
      set reference [dict get $worst $side]
      set verdict [expr {[within $measured $reference $floor] ? "ok  " : "MISS"}]
      if {$verdict eq "MISS"} {
        incr failures
      }
      puts [format "$script: %s %s %s worst %s slack %.4f ns, sign-off %.4f ns" $verdict $mode $corner $side $measured $reference]
    }

    # Compare each path
    set index 0
    foreach path $paths {
      incr compared
      set label "[dict get $path side] [dict get $path group]: [dict get $path start] to [dict get $path pin]"
      if {![regexp -line "^$script: path $index (.*)\$" $output -> figures] || $figures eq "none"} {
        puts "$script: MISS $mode $corner $label was not timed"
        incr failures
        incr index
        continue
      }
      lassign $figures arrival required slack
      set difference [expr {abs($slack - [dict get $path slack])}]
      if {$difference > $largest} {
        set largest $difference
      }
      set agree [expr {[within $arrival [dict get $path arrival] $floor] && [within $required [dict get $path required] $floor] \
        && [within $slack [dict get $path slack] $floor]}]
      if {!$agree} {
        incr failures
      }
      puts [format "$script: %s %s %s %s, arrival %.4f (%.4f), required %.4f (%.4f), slack %.4f (%.4f) ns" \
        [expr {$agree ? "ok  " : "MISS"}] $mode $corner $label \
        $arrival [dict get $path arrival] $required [dict get $path required] $slack [dict get $path slack]]
      incr index
    }
  }
}

puts [format "%s: largest slack difference on sign-off's paths %.1f ps" $script [expr {$largest * 1000}]]
if {$failures} {
  puts "$script: FAIL, $failures of $compared paths and the worst slacks differ from sign-off by more than 2% or 1 ps"
  exit 1
}
puts "$script: PASS, $compared paths and the worst slacks within 2% or 1 ps of sign-off in every mode at every corner"
