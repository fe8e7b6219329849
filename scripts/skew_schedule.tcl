# Clock skew schedule

source [file join [file dirname [info script]] clock_session.tcl]
set script skew_schedule

# Measure the groups and clocks at one corner
if {[info exists env(BDM_CORNER)]} {
  set corner $env(BDM_CORNER)
  open_session $script $corner $env(BDM_MODE)
  set groups [schedule_groups $script]
  dict for {group pins} $groups {
    set clocks [lsort -unique [concat {*}[lmap pin $pins {clock_names $pin}]]]
    if {[llength $clocks] != 1} {
      give_up $script "$group is clocked by {$clocks}, one clock expected"
    }
    lassign [arrival_summary $script $pins] count mean least greatest
    puts [format "%s: %s %s %s: %d sinks, mean %.4f ns, least %.4f ns, greatest %.4f ns" \
      $script $corner $group [lindex $clocks 0] $count $mean $least $greatest]
  }

  # Unscheduled sinks of each clock, and every sink for the insertion delay
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set sinks [unscheduled_sinks $clock $groups]
    lassign [arrival_summary $script $sinks] count mean least greatest
    puts [format "%s: %s unscheduled %s: %d sinks, mean %.4f ns, least %.4f ns, greatest %.4f ns" \
      $script $corner $clock $count $mean $least $greatest]
    dict for {group pins} $groups {
      if {$clock in [clock_names [lindex $pins 0]]} {
        lappend sinks {*}$pins
      }
    }
    lassign [arrival_summary $script $sinks] count mean least greatest
    puts [format "%s: %s every %s: %d sinks, mean %.4f ns, least %.4f ns, greatest %.4f ns" \
      $script $corner $clock $count $mean $least $greatest]
  }
  exit 0
}

# Read the plan
set plan_file [file join [file dirname [info script]] skew_plan.csv]
if {[info exists env(BDM_SCHEDULE_PLAN)]} {
  set plan_file $env(BDM_SCHEDULE_PLAN)
}
require_file $script $plan_file
set handle [open $plan_file]
set lines [split [string trim [read $handle]] \n]
close $handle
set columns [split [lindex $lines 0] ,]
set plan [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != [llength $columns]} {
    give_up $script "unreadable plan line: $line"
  }
  set entry [dict create]
  foreach column $columns field $fields {
    dict set entry $column $field
  }
  foreach column {group clock members slow_ns fast_ns fast_from gains gives} {
    if {![dict exists $entry $column]} {
      give_up $script "$plan_file has no column $column"
    }
  }
  if {![string is double -strict [dict get $entry slow_ns]] || ![string is double -strict [dict get $entry fast_ns]]} {
    give_up $script "unreadable offset in plan line: $line"
  }
  dict set plan [dict get $entry group] $entry
}
foreach group {sram_read read_capture sram_write} {
  if {![dict exists $plan $group]} {
    give_up $script "$plan_file has no offset for $group"
  }
}
puts "$script: planned offsets from $plan_file"

# Measure both corners
set clocks {}
foreach corner {slow fast} {
  set output [run_session $script $corner func]
  foreach line [split $output \n] {
    if {[regexp {^skew_schedule: \w+ (\w+) (\w+): (\d+) sinks, mean (\S+) ns, least (\S+) ns, greatest (\S+) ns$} \
           $line -> group clock count mean least greatest]} {
      set measured($corner,$group,$clock) [list $count $mean $least $greatest]
      if {$group eq "unscheduled" && $clock ni $clocks} {
        lappend clocks $clock
      }
      if {$group ni {unscheduled every}} {
        set group_clock($group) $clock
      }
    }
  }
}
foreach clock {clk_core clk_smp hclk} {
  foreach corner {slow fast} {
    foreach kind {unscheduled every} {
      if {![info exists measured($corner,$kind,$clock)]} {
        give_up $script "no $kind figures of $clock at the $corner corner"
      }
    }
  }
}

# Offset of a group from the unscheduled mean of its clock
proc offset {corner group} {
  global measured group_clock
  set clock $group_clock($group)
  expr {[lindex $measured($corner,$group,$clock) 1] - [lindex $measured($corner,unscheduled,$clock) 1]}
}

# Judge each group at each corner
set tolerance 0.150
set misses 0
dict for {group planned} $plan {
  foreach corner {slow fast} {
    set target [dict get $planned ${corner}_ns]
    if {![info exists group_clock($group)] || ![info exists measured($corner,$group,$group_clock($group))]} {
      puts "$script: MISS $corner $group was not measured"
      incr misses
      continue
    }
    if {$group_clock($group) ne [dict get $planned clock]} {
      puts "$script: MISS $group is clocked by $group_clock($group), planned on [dict get $planned clock]"
      incr misses
    }
    set error [expr {abs([offset $corner $group] - $target)}]
    set verdict [expr {$error <= $tolerance ? "ok  " : "MISS"}]
    if {$error > $tolerance} {
      incr misses
    }
    puts [format "%s: %s %s %-12s offset %+.3f ns, planned %+.2f ns, off by %.3f ns" \
      $script $verdict $corner $group [offset $corner $group] $target $error]
  }
}

# Write the hand-off table
# A group's row gives its mean latency, the unscheduled mean of its clock and
# the offset between them. A clock's row gives the mean latency and skew of
# its unscheduled sinks and the insertion delay to its latest sink.
set table build/clock/skew_schedule.csv
if {[info exists env(BDM_SCHEDULE_TABLE)]} {
  set table $env(BDM_SCHEDULE_TABLE)
}
file mkdir [file dirname $table]
set handle [open $table w]
puts $handle [join {row clock members count planned_slow_ns planned_fast_ns fast_from gains gives
  latency_slow_ns unscheduled_mean_slow_ns offset_slow_ns spread_slow_ns insertion_slow_ns
  latency_fast_ns unscheduled_mean_fast_ns offset_fast_ns spread_fast_ns insertion_fast_ns} ,]
dict for {group planned} $plan {
  set clock $group_clock($group)
  set row [list $group $clock [dict get $planned members] [lindex $measured(slow,$group,$clock) 0] \
    [dict get $planned slow_ns] [dict get $planned fast_ns] [dict get $planned fast_from] \
    [dict get $planned gains] [dict get $planned gives]]
  foreach corner {slow fast} {
    lassign $measured($corner,$group,$clock) count mean least greatest
    lappend row [format %.3f $mean] [format %.3f [lindex $measured($corner,unscheduled,$clock) 1]] \
      [format %+.3f [offset $corner $group]] [format %.3f [expr {$greatest - $least}]] [format %.3f $greatest]
  }
  puts $handle [join $row ,]
}
foreach clock $clocks {
  set row [list "clock $clock" $clock "Every other sink of $clock" [lindex $measured(slow,unscheduled,$clock) 0] \
    0.00 0.00 "" "" ""]
  foreach corner {slow fast} {
    lassign $measured($corner,unscheduled,$clock) count mean least greatest
    lappend row [format %.3f $mean] [format %.3f $mean] +0.000 [format %.3f [expr {$greatest - $least}]] \
      [format %.3f [lindex $measured($corner,every,$clock) 3]]
  }
  puts $handle [join $row ,]
}
close $handle
puts "$script: table written to $table"

if {$misses} {
  puts "$script: FAIL, $misses group offsets more than 150 ps from the plan"
  exit 1
}
puts "$script: PASS, every group within 150 ps of its planned offset at the slow and fast corners"
