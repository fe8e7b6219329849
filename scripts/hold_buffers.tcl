# Hold-buffer area

set script hold_buffers
proc give_up {message} {
  puts "$::script: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Stage databases and the logs of the steps that repair hold
set results build/flow/results/ihp-sg13g2/bdm/r3
set logs build/flow/logs/ihp-sg13g2/bdm/r3
set eco_results build/flow/results/ihp-sg13g2/bdm/r3_eco
set eco_logs build/flow/logs/ihp-sg13g2/bdm/r3_eco
set databases [list \
  [setting BDM_PLACED_ODB $results/3_place.odb] \
  [setting BDM_TREE_ODB $results/4_cts.odb] \
  [setting BDM_GLOBAL_ROUTE_ODB $results/5_1_grt.odb] \
  [setting BDM_ROUTED_ODB $results/6_final.odb] \
  [setting BDM_ECO_SHIFT_ODB $eco_results/6_0_3_eco_shift.odb] \
  [setting BDM_ODB $eco_results/6_final.odb]]
set budget 8.0

# Each step between two databases, with the hold repairs that its log must show in order
set steps [list \
  [list tree [setting BDM_TREE_LOG $logs/4_1_cts.log] {tree_shift tree_functional}] \
  [list global_route [setting BDM_GLOBAL_ROUTE_LOG $logs/5_1_grt.log] {global_route}] \
  [list route "" {}] \
  [list eco_shift [setting BDM_ECO_SHIFT_LOG $eco_logs/6_0_3_eco_shift.log] {eco}] \
  [list eco [setting BDM_ECO_LOG $eco_logs/6_0_eco.log] {eco}]]
set stage_names {
  tree_shift "tree, shift mode"
  tree_functional "tree, functional mode"
  global_route "global route"
  eco "ECO"
}

# A functional ECO on the release database is one more step
if {[info exists env(BDM_FUNCTIONAL_ECO_ODB)]} {
  lappend databases $env(BDM_FUNCTIONAL_ECO_ODB)
  lappend steps [list functional_eco [setting BDM_FUNCTIONAL_ECO_LOG ""] {functional_eco functional_eco}]
  dict set stage_names functional_eco "functional ECO"
}
dict set stage_names unlisted "in no log"
set final_database [lindex $databases end]
set class_names {
  sram_write "SRAM write pins"
  read_capture "read_capture registers"
  scan_shift "scan shift and lockups"
  port "ports"
  register "other registers"
}
set capture_pattern u_buffer_?.read_capture_q*

foreach path $databases {
  if {![file readable $path]} {
    give_up "missing database $path"
  }
}

# Read the hold repairs of one log
# Each repair opens with RSZ-0046 or RSZ-0033, prints a table whose third
# column counts its buffers, and closes with RSZ-0032. The table's count
# drops wherever the repair backed out a buffer, because the resizer then
# restarts its count from zero, so RSZ-0032 gives only the buffers inserted
# after the last such drop.
proc hold_repairs {log_file} {
  if {![file readable $log_file]} {
    give_up "missing log $log_file"
  }
  set handle [open $log_file]
  set lines [split [read $handle] \n]
  close $handle
  set repairs {}
  set open 0
  foreach line $lines {
    if {[regexp {RSZ-0033\] No hold violations found} $line]} {
      lappend repairs [dict create logged 0 drops {} final 0]
      set open 0
    } elseif {[regexp {RSZ-0046\] Found \d+ endpoints with hold violations} $line]} {
      lappend repairs [dict create logged "" drops {} final "" rows {}]
      set open 1
    } elseif {$open && [regexp {^\s*(\d+|final)\s*\|\s*\d+\s*\|\s*(\d+)\s*\|} $line -> iteration buffers]} {
      set repair [lindex $repairs end]
      set rows [dict get $repair rows]
      if {[llength $rows] > 0 && $buffers < [lindex $rows end]} {
        dict lappend repair drops [lindex $rows end]
      }
      dict lappend repair rows $buffers
      if {$iteration eq "final"} {
        dict set repair final $buffers
        set open 0
      }
      lset repairs end $repair
    } elseif {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
      if {[llength $repairs] == 0 || [dict get [lindex $repairs end] logged] ne ""} {
        give_up "$log_file: RSZ-0032 without a repair before it"
      }
      lset repairs end [dict replace [lindex $repairs end] logged $count]
    } elseif {[regexp {FLW-9703\] Hold repair .* added (\d+) hold cells} $line -> count]} {
      if {[llength $repairs] == 0 || [dict exists [lindex $repairs end] added]} {
        give_up "$log_file: FLW-9703 without a repair before it"
      }
      lset repairs end [dict replace [lindex $repairs end] added $count]
    }
  }

  # Check that every repair finished and that its count matches its table
  set index 0
  foreach repair $repairs {
    incr index
    if {[dict get $repair final] eq ""} {
      give_up "$log_file: hold repair $index has no final row"
    }
    if {[dict get $repair logged] eq ""} {
      if {[dict get $repair final] != 0} {
        give_up "$log_file: hold repair $index ends with [dict get $repair final] buffers but no RSZ-0032 line"
      }
      lset repairs [expr {$index - 1}] [dict replace $repair logged 0]
    } elseif {[dict get $repair logged] != [dict get $repair final]} {
      give_up "$log_file: hold repair $index logs [dict get $repair logged] buffers, its table [dict get $repair final]"
    }

    # Take the cells that the repair counted in the database, where it did
    # The ECO counts them itself, since its table shows too few rows to
    # reveal a restarted count.
    if {[dict exists $repair added]} {
      set added [dict get $repair added]
      set logged [dict get [lindex $repairs [expr {$index - 1}]] logged]
      if {$added < $logged} {
        give_up "$log_file: hold repair $index logs $logged buffers but added $added hold cells"
      }
      if {$added != $logged} {
        puts "$::script: [file tail $log_file]: hold repair $index added $added hold cells, RSZ-0032 gives $logged after a restarted count"
      }
      lset repairs [expr {$index - 1}] [dict replace [lindex $repairs [expr {$index - 1}]] logged $added]
    }
  }
  return $repairs
}

# Note the hold cells of one database and the numbers its inserted cells use
# The resizer names each inserted cell with one running number, so a number
# that no cell carries belongs to a cell that was inserted and backed out.
proc stage_cells {block} {
  set holds [dict create]
  set used [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^[a-z][a-z_]*[a-z](\d+)$} $name -> number]} {
      continue
    }
    dict set used $number 1
    if {[regexp {^hold\d+$} $name]} {
      dict set holds $number [list $name [[$inst getMaster] getName]]
    }
  }
  return [list $holds $used]
}

proc read_stage {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells [stage_cells [[$db getChip] getBlock]]
  odb::dbDatabase_destroy $db
  return $cells
}

proc backed_out_between {first second used} {
  set missing {}
  for {set number [expr {$first + 1}]} {$number < $second} {incr number} {
    if {![dict exists $used $number]} {
      lappend missing $number
    }
  }
  return $missing
}

# Read every stage database
set stages {}
foreach path [lrange $databases 0 end-1] {
  puts "$script: reading $path"
  lappend stages [read_stage $path]
}
puts "$script: reading $final_database"
read_db $final_database
set block [ord::get_db_block]
lappend stages [stage_cells $block]
set problems {}

# Cells present before the first repair are listed in no log
set stage_of [dict create]
set placed_holds [dict keys [lindex $stages 0 0]]
foreach number $placed_holds {
  dict set stage_of $number unlisted
}
if {[llength $placed_holds] > 0} {
  lappend problems "hold cells before any hold repair, in [lindex $databases 0]: [llength $placed_holds]"
}

# Match the cells that each step adds with the repairs that its log reports
for {set index 0} {$index < [llength $steps]} {incr index} {
  lassign [lindex $steps $index] step log_file labels
  lassign [lindex $stages $index] before_holds
  lassign [lindex $stages [expr {$index + 1}]] after_holds used
  set removed {}
  dict for {number entry} $before_holds {
    if {![dict exists $after_holds $number]} {
      lappend removed [lindex $entry 0]
    }
  }
  if {[llength $removed] > 0} {
    lappend problems "$step removes hold cells, which no log reports: [llength $removed] ([join [lrange $removed 0 4] {, }])"
  }
  set added {}
  foreach number [dict keys $after_holds] {
    if {![dict exists $before_holds $number]} {
      lappend added $number
    }
  }
  set added [lsort -integer $added]

  set repairs {}
  if {$log_file ne ""} {
    set repairs [hold_repairs $log_file]
    if {[llength $repairs] != [llength $labels]} {
      give_up "$log_file shows [llength $repairs] hold repairs, the flow runs [llength $labels] ([join $labels {, }])"
    }
  }
  set logged [lmap repair $repairs {dict get $repair logged}]
  if {$log_file eq ""} {
    puts "$script: $step adds [llength $added] hold cells and repairs no hold"
  } else {
    puts "$script: $step adds [llength $added] hold cells, [file tail $log_file] reports [join $logged { + }]"
  }

  # Share the added cells out in the order of their numbers
  # The resizer numbers its cells in the order that it inserts them, so each
  # repair of a step owns one run of numbers. Repairs whose count never
  # dropped take their logged count from either end, and at most one repair
  # with a drop keeps the cells between them.
  set dropped {}
  for {set repair 0} {$repair < [llength $repairs]} {incr repair} {
    if {[llength [dict get [lindex $repairs $repair] drops]] > 0} {
      lappend dropped $repair
    }
  }
  if {[llength $dropped] > 1} {
    lappend problems "$step: more than one repair in [file tail $log_file] restarted its count, so its cells can't be shared between them"
    foreach number $added {
      dict set stage_of $number unlisted
    }
    continue
  }
  set middle [expr {[llength $dropped] ? [lindex $dropped 0] : [llength $repairs]}]
  set first 0
  set last [llength $added]
  for {set repair 0} {$repair < $middle} {incr repair} {
    set count [lindex $logged $repair]
    foreach number [lrange $added $first [expr {$first + $count - 1}]] {
      dict set stage_of $number [lindex $labels $repair]
    }
    incr first $count
  }
  for {set repair [expr {[llength $repairs] - 1}]} {$repair > $middle} {incr repair -1} {
    set count [lindex $logged $repair]
    foreach number [lrange $added [expr {$last - $count}] [expr {$last - 1}]] {
      dict set stage_of $number [lindex $labels $repair]
    }
    incr last [expr {-$count}]
  }
  if {$first > $last} {
    lappend problems "$step: the log reports [expr {$first - $last}] more hold buffers than the database adds"
    continue
  }

  # Check the repair with a drop against its backed-out cells
  set rest [lrange $added $first [expr {$last - 1}]]
  if {[llength $dropped] == 1} {
    set repair [lindex $repairs $middle]
    set count [dict get $repair logged]
    set drops [dict get $repair drops]
    set backed_out {}
    set runs {}
    set run 1
    for {set k 1} {$k < [llength $rest]} {incr k} {
      set missing [backed_out_between [lindex $rest [expr {$k - 1}]] [lindex $rest $k] $used]
      if {[llength $missing] > 0} {
        lappend backed_out {*}[lmap number $missing {string cat hold $number}]
        lappend runs $run
        set run 0
      }
      incr run
    }
    lappend runs $run
    puts "$script: $step: the repair's count restarted from zero after [join $drops {, }] buffers"
    puts "$script: $step: [llength $rest] hold cells in runs of [join $runs { + }], split where [join $backed_out {, }] was backed out"
    if {[llength $runs] <= [llength $drops] || [lindex $runs end] != $count
        || [llength $rest] < [tcl::mathop::+ $count {*}$drops]} {
      lappend problems "$step: runs of [join $runs { + }] hold cells don't match a count that restarted after [join $drops {, }] and ends at $count"
    } else {
      foreach number $rest {
        dict set stage_of $number [lindex $labels $middle]
      }
      set rest {}
    }
  }
  if {[llength $rest] > 0} {
    set names [lmap number $rest {lindex [dict get $after_holds $number] 0}]
    lappend problems "$step adds hold cells that no repair in its log reports: [llength $rest] ([join [lrange $names 0 4] {, }])"
    foreach number $rest {
      dict set stage_of $number unlisted
    }
  }
}

# Sum the standard-cell area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
if {$cell_area == 0.0} {
  give_up "no standard cells in $final_database"
}

# A buffer, delay cell or inverter has one signal input and one signal output
proc is_repeater {master} {
  if {[dict exists $::repeaters $master]} {
    return [dict get $::repeaters $master]
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  set repeater [expr {![$master isBlock] && ![$master isSequential] && $inputs == 1 && $outputs == 1}]
  dict set ::repeaters $master $repeater
  return $repeater
}
set repeaters [dict create]

# Classes of the endpoints that a net reaches through any logic
# Hold repair can put its cell ahead of a gate on the path, so the search
# goes on through combinational cells to registers, macro pins and ports.
set class_bits {sram_write 1 read_capture 2 scan_shift 4 port 8 register 16}
proc endpoint_bit {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    set class [expr {[string match A_* $pin] ? "sram_write" : "register"}]
  } elseif {$pin in {SCD SCE} || [string match scan_lockup_* [$inst getName]]} {
    set class scan_shift
  } elseif {[string match $::capture_pattern [$inst getName]]} {
    set class read_capture
  } else {
    set class register
  }
  return [dict get $::class_bits $class]
}

proc net_classes {net} {
  if {[dict exists $::net_memo $net]} {
    return [dict get $::net_memo $net]
  }
  dict set ::net_memo $net 0
  set bits 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      set bits [expr {$bits | [dict get $::class_bits port]}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set bits [expr {$bits | [endpoint_bit $iterm]}]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set bits [expr {$bits | [net_classes [$output getNet]]}]
      }
    }
  }
  dict set ::net_memo $net $bits
  return $bits
}
set net_memo [dict create]

# The cones through the adders run deeper than Tcl's default nesting allows.
interp recursionlimit {} 10000

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Does a path start at an input port and reach the cell through buffers alone
proc fed_from_port {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# Classify every hold cell by the first class that it reaches in the order above
puts "$script: tracing the hold cells to their endpoints"
set table [dict create]
set masters [dict create]
set shared 0
set hold_area 0.0
dict for {number entry} [lindex $stages end 0] {
  lassign $entry name master_name
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![is_repeater $master]} {
    lappend problems "$name is a $master_name, not a buffer"
  }
  set net [output_net $inst]
  set bits [expr {$net eq "NULL" ? 0 : [net_classes $net]}]
  if {[fed_from_port $inst]} {
    set bits [expr {$bits | [dict get $class_bits port]}]
  }
  set class ""
  set reached 0
  dict for {candidate bit} $class_bits {
    if {$bits & $bit} {
      incr reached
      if {$class eq ""} {
        set class $candidate
      }
    }
  }
  if {$class eq ""} {
    lappend problems "$name reaches no register, macro pin or port"
    set class register
  }
  if {$reached > 1} {
    incr shared
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set hold_area [expr {$hold_area + $area}]
  dict incr masters $master_name
  set stage [expr {[dict exists $stage_of $number] ? [dict get $stage_of $number] : "unlisted"}]
  set key [list $stage $class]
  lassign [expr {[dict exists $table $key] ? [dict get $table $key] : {0 0.0}}] count sum
  dict set table $key [list [incr count] [expr {$sum + $area}]]
}
set hold_count [dict size [lindex $stages end 0]]

# Every delay cell is a hold cell or a cell of the clock tree
set tree_delays 0
foreach inst [$block getInsts] {
  if {![string match *dlygate* [[$inst getMaster] getName]] || [regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    set net [output_net $cell]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[is_repeater [[$iterm getInst] getMaster]]} {
        lappend queue [$iterm getInst]
      } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend problems "delay cell [$inst getName] is not named as a hold cell but drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set queue {}
        break
      }
    }
  }
  incr tree_delays
}
dict for {name count} $masters {
  puts "$script: $count hold cells are $name"
}
puts "$script: $tree_delays other delay cells drive only clock pins"
puts "$script: $shared hold cells reach endpoints of more than one class and count in the first"

# Report by stage and class
proc report_row {stage class count area} {
  puts [format "%s: %-22s %-24s %6s %11s %8s" $::script $stage $class $count [format %.1f $area] \
    [format %.3f [expr {100.0 * $area / $::cell_area}]]]
}
puts [format "%s: %-22s %-24s %6s %11s %8s" $script stage class cells "area um2" "share %"]
set stage_totals [dict create]
set class_totals [dict create]
dict for {stage stage_name} $stage_names {
  foreach {class class_name} $class_names {
    if {![dict exists $table [list $stage $class]]} {
      if {$stage eq "unlisted"} {
        continue
      }
      dict set table [list $stage $class] {0 0.0}
    }
    lassign [dict get $table [list $stage $class]] count area
    report_row $stage_name $class_name $count $area
    foreach {totals key} [list stage_totals $stage class_totals $class] {
      lassign [expr {[dict exists [set $totals] $key] ? [dict get [set $totals] $key] : {0 0.0}}] sum_count sum_area
      dict set $totals $key [list [expr {$sum_count + $count}] [expr {$sum_area + $area}]]
    }
  }
}
dict for {stage total} $stage_totals {
  report_row [dict get $stage_names $stage] "every class" {*}$total
}
dict for {class total} $class_totals {
  report_row "every stage" [dict get $class_names $class] {*}$total
}
report_row "every stage" "every class" $hold_count $hold_area
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: standard-cell area %.1f um2" $script $cell_area]

# Judge
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 end-1] {
    puts "$script: FAIL $problem"
  }
  give_up [lindex $problems end]
}
if {$share > $budget} {
  give_up [format "hold buffers take %.2f%% of the standard-cell area, budget %.1f%%" $share $budget]
}
set left [expr {$budget / 100.0 * $cell_area - $hold_area}]
puts [format "%s: %.1f um2 of the budget is left, %.2f%% of the standard-cell area" $script $left [expr {100.0 * $left / $cell_area}]]
puts [format "%s: PASS, %d hold buffers take %.2f%% of the standard-cell area, budget %.1f%%" $script $hold_count $share $budget]
