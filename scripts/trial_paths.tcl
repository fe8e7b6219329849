# Failing endpoints of a placed design

# Read the placed database at the slow corner with the functional constraints
set results $::env(RESULTS_DIR)
set root $::env(BDM_ROOT)
set out $::env(BDM_TRIAL_OUT)
set database [expr {[info exists ::env(BDM_TRIAL_ODB)] ? $::env(BDM_TRIAL_ODB) : "$results/3_place.odb"}]
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database

# Time a built tree with propagated clocks, else the planned offsets
set propagated [expr {[info exists ::env(BDM_PROPAGATED)] && $::env(BDM_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $root/constraints/bdm_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set clocks [expr {$propagated ? "propagated clocks" : "ideal clocks with the planned offsets"}]
puts "trial: [file normalize $database], slow corner, placement parasitics, $clocks"

# Name a register bank: the instance without its bit index
proc bank_name {instance} {
  regsub {\$_.*$} $instance {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  return $name
}

# Name the unit: the first level of the hierarchy
proc unit_name {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Describe one pin as port, macro pin or register pin
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    return sram
  }
  return register
}

# Tell whether a register bank feeds itself within one cycle
# The loop's own worst slack is kept, since a failing endpoint of a loop may
# be reached first from another register.
array set loop_slack {}
proc bank_loop {end_pin} {
  set instance [get_cells -of_objects $end_pin]
  set bank [bank_name [get_full_name $instance]]
  if {[info exists ::loop_slack($bank)]} {
    return $::loop_slack($bank)
  }
  set members [get_cells -quiet "[string map {[ \\[ ] \\]} $bank]*"]
  set clock_pins [get_pins -quiet -of_objects $members -filter "is_clock"]
  set ::loop_slack($bank) ""
  if {[llength $clock_pins]} {
    set ends [find_timing_paths -from $clock_pins -to $end_pin -path_delay max]
    if {[llength $ends]} {
      set ::loop_slack($bank) [sta::time_sta_ui [[lindex $ends 0] slack]]
    }
  }
  return $::loop_slack($bank)
}

# Walk every setup endpoint below the slack bound
set slack_bound [expr {[info exists ::env(BDM_SLACK_MAX)] ? $::env(BDM_SLACK_MAX) : 0.0}]
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_bound] {
  set path [$path_end path]
  set end_pin [$path pin]
  set start_pin [[$path start_path] pin]
  set slack [sta::time_sta_ui [$path_end slack]]

  # Count the cells between the launching and the capturing register
  set instances {}
  foreach pin [$path pins] {
    if {![get_property $pin is_port]} {
      lappend instances [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set depth [expr {max(0, [llength [lsort -unique $instances]] - 2)}]

  # Sort the path into its kind
  set start_kind [pin_kind $start_pin]
  set end_kind [pin_kind $end_pin]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  if {$start_kind eq "port" || $end_kind eq "port"} {
    set kind port
  } elseif {[get_property $end_pin lib_pin_name] in {RESET_B SET_B}} {
    set kind recovery
  } elseif {$start_kind eq "sram" || $end_kind eq "sram"} {
    set kind sram
  } else {
    set kind register
  }
  set unit [unit_name [expr {$end_kind eq "port" ? $start_name : $end_name}]]
  lappend rows [list $slack $unit $kind $depth $start_name $end_name]
}

# Sort register paths into loops and feed-forward paths
# This runs after the walk, since a new path search frees the paths above.
# A register with an enable reaches itself through its hold mux, so a bank
# counts as a one-cycle loop only where its path to itself is long too.
set loop_bound 1.0
set sorted {}
foreach row $rows {
  if {[lindex $row 2] eq "register"} {
    set loop [bank_loop [get_pins [lindex $row 5]]]
    lset row 2 [expr {$loop ne "" && $loop < $loop_bound ? "loop" : "feed_forward"}]
  }
  lappend sorted $row
}
set rows [lsort -real -index 0 $sorted]
puts "trial: [llength $rows] setup endpoints below $slack_bound ns"

# Write every failing endpoint
file mkdir $out
set csv [open $out/trial_paths.csv w]
puts $csv "slack_ns,unit,kind,depth,startpoint,endpoint"
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv

# Summarize by unit and kind, and by unit and depth
set text [open $out/trial_paths.txt w]
puts $text "Setup endpoints, [file normalize $database], slow corner, placement parasitics, $clocks"
puts $text "[llength $rows] endpoints with slack below $slack_bound ns"
puts $text ""
puts $text [format "%-18s %-13s %9s %10s %10s %9s" unit kind endpoints worst_ns total_ns max_depth]
array set count {}
array set worst {}
array set total {}
array set deepest {}
foreach row $rows {
  lassign $row slack unit kind depth
  set key "$unit $kind"
  if {![info exists count($key)]} {
    set count($key) 0
    set worst($key) $slack
    set total($key) 0.0
    set deepest($key) 0
  }
  incr count($key)
  set worst($key) [expr {min($worst($key), $slack)}]
  set total($key) [expr {$total($key) + $slack}]
  set deepest($key) [expr {max($deepest($key), $depth)}]
}
foreach key [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
  lassign $key unit kind
  puts $text [format "%-18s %-13s %9d %10.3f %10.3f %9d" $unit $kind $count($key) $worst($key) $total($key) $deepest($key)]
}

# Depth of the failing endpoints, in bands
puts $text ""
puts $text "Logic depth of the failing endpoints (cells between the registers)"
set bands {0 10 20 30 40 50 60 80 100 1000}
puts $text [format "%-18s %s" unit [join [lmap low [lrange $bands 0 end-1] high [lrange $bands 1 end] {format "%7s" "$low-[expr {$high - 1}]"}] ""]]
foreach unit [lsort -unique [lmap row $rows {lindex $row 1}]] {
  set line [format "%-18s" $unit]
  foreach low [lrange $bands 0 end-1] high [lrange $bands 1 end] {
    set n 0
    foreach row $rows {
      if {[lindex $row 1] eq $unit && [lindex $row 3] >= $low && [lindex $row 3] < $high} {
        incr n
      }
    }
    append line [format "%7d" $n]
  }
  puts $text $line
}

# List the worst endpoint of each register bank
puts $text ""
puts $text "Worst endpoint of each failing register bank (first 80)"
puts $text [format "%8s %-14s %-13s %5s %8s  %s" slack unit kind depth loop_ns "startpoint -> endpoint"]
array set seen {}
set listed 0
foreach row $rows {
  lassign $row slack unit kind depth start_name end_name
  set bank [bank_name [regsub {/[A-Z_]+$} $end_name {}]]
  if {[info exists seen($bank)] || $listed >= 80} {
    continue
  }
  set seen($bank) 1
  incr listed
  set loop [expr {$kind eq "loop" ? [format %.3f [bank_loop [get_pins $end_name]]] : "-"}]
  puts $text [format "%8.3f %-14s %-13s %5d %8s  %s -> %s" $slack $unit $kind $depth $loop $start_name $end_name]
}

# Show the port paths that R8-3 names, failing or not
puts $text ""
puts $text "Port paths: worst setup path from each reset and decoder input, and to each decoder output"
foreach port [concat [get_ports {rst_core_n rst_smp_n hresetn dec_ready}] [get_ports dec_* -filter "direction == output"]] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max]
  } else {
    set ends [find_timing_paths -to $port -path_delay max]
  }
  foreach path_end $ends {
    set path [$path_end path]
    puts $text [format "%8.3f  %-12s %s -> %s" [sta::time_sta_ui [$path_end slack]] $name \
      [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
  }
}

# Show the worst recovery paths of the resets too
puts $text ""
puts $text "Worst setup and recovery path from each reset input to a clk_core register"
foreach port [get_ports {rst_core_n rst_smp_n hresetn}] {
  foreach path_end [find_timing_paths -from $port -to [get_clocks clk_core] -path_delay max -group_path_count 3 -endpoint_path_count 1] {
    set path [$path_end path]
    puts $text [format "%8.3f  %-12s %s -> %s" [sta::time_sta_ui [$path_end slack]] [get_full_name $port] \
      [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
  }
}
close $text
puts "trial: wrote $out/trial_paths.txt and $out/trial_paths.csv"
