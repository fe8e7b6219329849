# Capture-mode slack by pair of clocks

source [file join [file dirname [info script]] clock_session.tcl]
set script capture_pairs

set corner $env(BDM_CORNER)
open_session $script $corner capture
set clocks {clk_core clk_smp hclk}

# Worst slack, endpoints near failing and failing endpoints of every pair
proc pair_paths {launch capture kind args} {
  return [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
    -path_delay $kind -endpoint_path_count 1 {*}$args]
}

set table $env(BDM_CAPTURE_PAIRS)
set handle [open $table a]
foreach launch $clocks {
  foreach capture $clocks {
    foreach {check kind} {setup max hold min} {
      set worst ""
      foreach path [pair_paths $launch $capture $kind -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        puts $handle "$corner,$launch,$capture,$check,none,0,0"
        puts "$script: $corner $launch to $capture $check: no path"
        continue
      }
      set near [llength [pair_paths $launch $capture $kind -group_path_count 1000000 -slack_max 1.0]]
      set failing [llength [pair_paths $launch $capture $kind -group_path_count 1000000 -slack_max 0.0]]
      puts $handle "$corner,$launch,$capture,$check,[format %.3f $worst],$near,$failing"
      puts "$script: $corner $launch to $capture $check: worst [format %.3f $worst] ns, $near endpoints within 1 ns, $failing failing"
    }
  }
}
close $handle
