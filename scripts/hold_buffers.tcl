# Hold-buffer area

set script hold_buffers
proc give_up {message} {
  puts "$::script: FAIL $message"
  exit 1
}

# Routed database and the logs of the steps that repair hold
set results build/flow/results/ihp-sg13g2/bdm/base
set logs build/flow/logs/ihp-sg13g2/bdm/base
set database [expr {[info exists env(BDM_ODB)] ? $env(BDM_ODB) : "$results/6_final.odb"}]
set log_files [expr {[info exists env(BDM_HOLD_LOGS)] ? $env(BDM_HOLD_LOGS) : [list $logs/4_1_cts.log $logs/5_1_grt.log]}]
set prefixes [expr {[info exists env(BDM_HOLD_PREFIXES)] ? $env(BDM_HOLD_PREFIXES) : "hold"}]
set budget 8.0

# Count the hold buffers that the logs report
set logged 0
set logs_read 0
foreach log_file $log_files {
  if {![file readable $log_file]} {
    puts "$script: no log $log_file"
    continue
  }
  incr logs_read
  set handle [open $log_file]
  foreach {match count} [regexp -all -inline -line {Inserted (\d+) hold buffers} [read $handle]] {
    incr logged $count
  }
  close $handle
}
if {$logs_read == 0} {
  give_up "none of the logs could be read ($log_files)"
}
puts "$script: logs report $logged hold buffers inserted"

if {![file readable $database]} {
  give_up "missing database $database"
}
read_db $database
puts "$script: $database, hold buffers named [join $prefixes {, }] and a number"

# Sum the standard-cell area and the hold buffers in it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern "^([join $prefixes |])_?\[0-9\]+\$"
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp $pattern [$inst getName]]} {
    continue
  }
  incr hold_count
  set hold_area [expr {$hold_area + $area}]
  dict incr masters [$master getName]
  if {[string match sg13g2_dlygate* [$master getName]]} {
    incr delay_count
  }
}
if {$cell_area == 0.0} {
  give_up "no standard cells in $database"
}
dict for {name count} $masters {
  puts "$script: $count x $name"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold buffers, %d of them delay cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%%" \
  $script $hold_count $delay_count $hold_area $cell_area $share]

# Judge
if {$hold_count == 0 && $logged > 0} {
  give_up "the logs report $logged hold buffers but none is named [join $prefixes {, }]"
}
if {$share > $budget} {
  give_up [format "hold buffers take %.2f%% of the standard-cell area, budget %.1f%%" $share $budget]
}
puts [format "%s: PASS, hold buffers take %.2f%% of the standard-cell area, budget %.1f%%" $script $share $budget]
