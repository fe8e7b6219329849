# Constraint views of every mode

set script sdc_views
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

proc give_up {message} {
  puts "sdc_views: FAIL $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    give_up "missing file $path"
  }
}

set database $::env(BDM_ODB)
set spef_dir $::env(BDM_SPEF_DIR)
set work [file normalize $::env(BDM_SDC_WORK)]

# Resolve one mode at one corner
# Each session writes every register's clock arrival, and the slow one also
# the constraints as resolved there.
if {[info exists ::env(BDM_SDC_CORNER)]} {
  set corner $::env(BDM_SDC_CORNER)
  set mode $::env(BDM_SDC_MODE)
  set sram_corner [string map {m40C m55C} $corner]
  set libraries [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib]
  set constraints constraints/bdm_$mode.sdc
  foreach path [concat $libraries $database $spef_dir/$corner.spef $constraints] {
    require_file $path
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
  read_spef $spef_dir/$corner.spef

  # Read the constraints on the extracted clock tree
  # The port delays count from a register at the mean clock arrival, which
  # the constraints find on the parasitics loaded before them.
  set ::clock_tree_built 1
  source $constraints

  set handle [open $work/${mode}_$corner.arrivals w]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6} {
        puts $handle [list [get_name $clock] [get_full_name $pin] $late $early]
      }
    }
  }
  close $handle
  write_sdc -no_timestamp $work/bdm_${mode}_$corner.sdc
  exit 0
}

# Reference register of each clock in one of sign-off's resolved constraints
proc signoff_references {path} {
  require_file $path
  set handle [open $path]
  set references [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  close $handle
  return $references
}

set timing $::env(BDM_SIGNOFF_TIMING)
set handoff $::env(BDM_HANDOFF)
require_file $database
file mkdir $work $handoff

foreach mode {func shift capture} {
  foreach corner $corners {
    puts "$script: $mode $corner session"
    set ::env(BDM_SDC_MODE) $mode
    set ::env(BDM_SDC_CORNER) $corner
    set log $work/${mode}_$corner.log
    set failed [catch {exec openroad -no_init -exit -threads 4 [info script] >& $log}]
    unset ::env(BDM_SDC_MODE) ::env(BDM_SDC_CORNER)
    if {$failed || ![file exists $work/${mode}_$corner.arrivals]} {
      give_up "the $mode $corner session did not finish, see $log"
    }
  }

  # Write each corner's view as resolved at that corner
  # Its reference registers must be the ones that sign-off took there.
  foreach corner $corners {
    set resolved $work/bdm_${mode}_$corner.sdc
    require_file $resolved
    set own [signoff_references $resolved]
    dict for {clock pin} [signoff_references $timing/$mode/$corner/effective.sdc] {
      if {![dict exists $own $clock] || [dict get $own $clock] ne $pin} {
        give_up "the $mode $corner view counts $clock from another register than sign-off's $pin"
      }
    }
    set short [lindex [split $corner _] 0]
    file copy -force $resolved $handoff/bdm_${mode}_$short.sdc
    puts "$script: wrote $handoff/bdm_${mode}_$short.sdc with sign-off's reference registers at $corner"
  }
}
