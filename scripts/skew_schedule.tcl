# Clock skew schedule

source [file join [file dirname [info script]] clock_session.tcl]
set script skew_schedule

# Measure the groups at one corner
if {[info exists env(BDM_CORNER)]} {
  set corner $env(BDM_CORNER)
  open_session $script $corner $env(BDM_MODE)
  set groups [schedule_groups $script]
  dict for {group pins} $groups {
    set clocks [lsort -unique [concat {*}[lmap pin $pins {clock_names $pin}]]]
    if {[llength $clocks] != 1} {
      give_up $script "$group is clocked by {$clocks}, one clock expected"
    }
    set clock [lindex $clocks 0]
    if {![info exists reference($clock)]} {
      set reference($clock) [arrival_summary $script [unscheduled_sinks $clock $groups]]
      lassign $reference($clock) count mean least greatest
      puts [format "%s: %s unscheduled %s: %d sinks, mean %.3f ns, spread %.3f ns" \
        $script $corner $clock $count $mean [expr {$greatest - $least}]]
    }
    lassign [arrival_summary $script $pins] count mean least greatest
    set offset [expr {$mean - [lindex $reference($clock) 1]}]
    puts [format "%s: %s %s %s: %d sinks, mean %.3f ns, spread %.3f ns, offset %+.3f ns" \
      $script $corner $group $clock $count $mean [expr {$greatest - $least}] $offset]
  }
  exit 0
}

# Read the planned offsets
set plan_file [file join [file dirname [info script]] skew_plan.csv]
if {[info exists env(BDM_SCHEDULE_PLAN)]} {
  set plan_file $env(BDM_SCHEDULE_PLAN)
}
require_file $script $plan_file
set handle [open $plan_file]
set plan [dict create]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
  lassign [split $line ,] group sinks slow fast reason
  if {![string is double -strict $slow] || ![string is double -strict $fast]} {
    give_up $script "unreadable plan line: $line"
  }
  dict set plan $group [dict create sinks $sinks slow $slow fast $fast reason $reason]
}
close $handle
foreach group {sram_read read_capture sram_write} {
  if {![dict exists $plan $group]} {
    give_up $script "$plan_file has no offset for $group"
  }
}
puts "$script: planned offsets from $plan_file"

# Measure both corners
set unscheduled_clocks {}
foreach corner {slow fast} {
  set output [run_session $script $corner func]
  foreach line [split $output \n] {
    if {[regexp {^skew_schedule: \w+ (\w+) (\w+): (\d+) sinks, mean (\S+) ns, spread (\S+) ns(, offset (\S+) ns)?$} \
           $line -> group clock count mean spread -> offset]} {
      if {$group eq "unscheduled"} {
        set group "unscheduled $clock"
        set offset 0.0
        lappend unscheduled_clocks $clock
      }
      set measured($corner,$group) [list $mean $offset]
      set sink_count($group) $count
    }
  }
}

# Judge each group at each corner
set tolerance 0.150
set misses 0
dict for {group planned} $plan {
  foreach corner {slow fast} {
    set target [dict get $planned $corner]
    if {![info exists measured($corner,$group)]} {
      puts "$script: MISS $corner $group was not measured"
      incr misses
      continue
    }
    set offset [lindex $measured($corner,$group) 1]
    set error [expr {abs($offset - $target)}]
    set verdict [expr {$error <= $tolerance ? "ok  " : "MISS"}]
    if {$error > $tolerance} {
      incr misses
    }
    puts [format "%s: %s %s %-12s offset %+.3f ns, planned %+.2f ns, off by %.3f ns" \
      $script $verdict $corner $group $offset $target $error]
  }
}

# Write the hand-off table
set table build/clock/skew_schedule.csv
if {[info exists env(BDM_SCHEDULE_TABLE)]} {
  set table $env(BDM_SCHEDULE_TABLE)
}
file mkdir [file dirname $table]
set handle [open $table w]
puts $handle "group,sinks,count,planned_slow_ns,planned_fast_ns,reason,latency_slow_ns,offset_slow_ns,latency_fast_ns,offset_fast_ns"
foreach clock [lsort -unique $unscheduled_clocks] {
  dict set plan "unscheduled $clock" [dict create sinks "Every other register of $clock" \
    slow 0.00 fast 0.00 reason "Reference for the offsets"]
}
dict for {group planned} $plan {
  set count [expr {[info exists sink_count($group)] ? $sink_count($group) : ""}]
  set row [list $group [dict get $planned sinks] $count [dict get $planned slow] [dict get $planned fast] [dict get $planned reason]]
  foreach corner {slow fast} {
    if {[info exists measured($corner,$group)]} {
      lassign $measured($corner,$group) mean offset
      lappend row [format %.3f $mean] [format %+.3f $offset]
    } else {
      lappend row "" ""
    }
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
