# Clock measurement session

proc give_up {script message} {
  puts "$script: FAIL $message"
  exit 1
}

proc require_file {script path} {
  if {![file readable $path]} {
    give_up $script "missing file $path"
  }
}

proc constraints_file {mode} {
  global env
  set folder [expr {[info exists env(BDM_CONSTRAINTS)] ? $env(BDM_CONSTRAINTS) : "constraints"}]
  return $folder/bdm_$mode.sdc
}

# Read the layout for one corner and one mode
proc open_session {script corner mode} {
  global env
  set database [expr {[info exists env(BDM_ODB)] ? $env(BDM_ODB) : "build/flow/results/ihp-sg13g2/bdm/r2_eco/6_final.odb"}]
  set sram_lib $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
  set cell_lib $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
  switch $corner {
    slow {
      set libraries [list ${cell_lib}_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib]
    }
    typ {
      set libraries [list ${cell_lib}_typ_1p20V_25C.lib ${sram_lib}_typ_1p20V_25C.lib]
    }
    fast {
      set libraries [list ${cell_lib}_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]
    }
    default {
      give_up $script "unknown corner $corner"
    }
  }
  set constraints [constraints_file $mode]
  foreach path [concat $database $libraries $constraints] {
    require_file $script $path
  }

  puts "$script: $corner corner, $mode mode, $database"
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database

  # Read the constraints as they stand once the tree is built
  set ::clock_tree_built 1
  uplevel #0 [list source $constraints]

  # Annotate parasitics
  set spef_variable BDM_SPEF_[string toupper $corner]
  if {[info exists env($spef_variable)] && $env($spef_variable) ne ""} {
    require_file $script $env($spef_variable)
    puts "$script: parasitics from $env($spef_variable)"
    read_spef $env($spef_variable)
  } else {
    puts "$script: no $spef_variable, parasitics estimated from placement"
    source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
}

# Find the scheduled sink groups
proc schedule_groups {script} {
  set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
  set captures {}
  foreach cell [get_cells -hierarchical *read_capture_q*] {
    if {[regexp {^u_buffer_[ab][./]} [get_full_name $cell]]} {
      lappend captures $cell
    }
  }
  set groups [dict create \
    sram_read [get_pins -of_objects $macros -filter "name == B_CLK"] \
    read_capture [get_pins -of_objects $captures -filter "name == CLK"] \
    sram_write [get_pins -of_objects $macros -filter "name == A_CLK"]]
  foreach {group expected} {sram_read 8 sram_write 8} {
    set found [llength [dict get $groups $group]]
    if {$found != $expected} {
      give_up $script "$group has $found sinks, $expected expected"
    }
  }

  # Synthesis drops the capture bits that the rounding never reads, so the
  # group is taken as found rather than held to 256.
  if {[llength [dict get $groups read_capture]] == 0} {
    give_up $script "no read_capture registers found"
  }
  return $groups
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Late arrival of the rising clock edge, with the constraints' derates
proc arrival {script pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up $script "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Register clock pins of one clock outside the scheduled groups
proc unscheduled_sinks {clock groups} {
  set scheduled {}
  foreach pins [dict values $groups] {
    foreach pin $pins {
      dict set scheduled [get_full_name $pin] 1
    }
  }
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $scheduled [get_full_name $pin]] && $clock in [clock_names $pin]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Count, mean, least and greatest arrival
proc arrival_summary {script pins} {
  if {[llength $pins] == 0} {
    give_up $script "no sinks to measure"
  }
  set values {}
  foreach pin $pins {
    lappend values [arrival $script $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Run this script again in a session of its own for each corner and mode
proc run_session {script corner mode} {
  global env
  set env(BDM_CORNER) $corner
  set env(BDM_MODE) $mode
  set failed [catch {exec openroad -no_init -exit [info script] 2>@1} output]
  unset env(BDM_CORNER) env(BDM_MODE)
  foreach line [split $output \n] {
    if {[string match "$script:*" $line] || [string match -nocase {*error*} $line]} {
      puts $line
    }
  }
  if {$failed} {
    give_up $script "the $corner $mode session did not finish"
  }
  return $output
}
