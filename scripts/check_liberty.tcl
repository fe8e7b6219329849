# Liberty view against flat timing

set corner $::env(BDM_CORNER)
set view_lib $::env(BDM_VIEW_LIB)
set netlist $::env(BDM_NETLIST)
set spef $::env(BDM_SPEF)
set view_sdc $::env(BDM_VIEW_SDC)
set work $::env(BDM_CHECK_WORK)
foreach file [concat $::env(BDM_LIBS) [list $view_lib $netlist $spef $view_sdc]] {
  if {![file exists $file]} {
    puts "check-liberty: FAIL $corner: no $file"
    exit 1
  }
}
puts "check-liberty: $corner view $view_lib"

# Sampled ports: interface, clock, inputs, outputs
set interfaces {
  samples clk_smp  {smp_a_data[0] smp_a_data[31] smp_a_valid smp_b_data[16] smp_b_start} {}
  ahb     hclk     {ahb_hsel ahb_haddr[2] ahb_htrans[1] ahb_hwdata[0] ahb_hwdata[11] ahb_hready}
                   {ahb_hrdata[0] ahb_hrdata[31] ahb_hreadyout ahb_hresp ahb_irq}
  decoder clk_core {dec_ready} {dec_valid dec_first dec_data[0] dec_data[31] dec_snr[15]}
  scan    clk_core {scan_in[0] scan_in[7] scan_en} {scan_out[0] scan_out[7]}
}
set output_load 0.010
set tolerance 0.02
set floor 0.005

# Figures of one side, in ns
# Setup and hold are taken as write_timing_model forms them: the data delay
# from the port, less the capture clock's latency, plus the register's own
# check. The port's input delay is taken off, so any budget may stand in the
# constraints. Clock-to-output is the latest arrival at the port after the
# launching edge.
proc measure {interfaces} {
  set figures {}
  foreach {interface clock inputs outputs} $interfaces {
    foreach port $inputs {
      foreach rf {rise fall} {
        foreach {check side} {setup max hold min} {
          set worst {}
          foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] \
                              -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
            set start [[$path_end path] start_path]
            set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
            set clock_delay [$path_end target_clk_delay]
            set margin [$path_end margin]
            set figure [expr {$check eq "setup" ? $data - $clock_delay + $margin : $clock_delay - $data + $margin}]
            if {$worst eq "" || $figure > $worst} {
              set worst $figure
            }
          }
          if {$worst ne ""} {
            dict set figures [list $interface $port $check $rf] [expr {$worst * 1e9}]
          }
        }
      }
    }
    set waveform [[sta::find_clock $clock] waveform]
    foreach port $outputs {
      foreach edge {rise fall} edge_time $waveform {
        foreach rf {rise fall} {
          foreach path_end [find_timing_paths -${edge}_from [get_clocks $clock] -${rf}_to [get_ports $port] \
                              -path_delay max -group_path_count 1] {
            set arrival [expr {([$path_end data_arrival_time] - $edge_time) * 1e9}]
            dict set figures [list $interface $port "clock-to-output $edge" $rf] $arrival
          }
        }
      }
    }
  }
  return $figures
}

# Write a wrapper around the view from the netlist's ports
set channel [open $netlist]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] && [string trim $line] ne ""} {
    break
  }
}
close $channel
if {![llength $names]} {
  puts "check-liberty: FAIL $corner: no port declarations in $netlist"
  exit 1
}
file mkdir $work
set wrapper $work/bdm_view_$corner.v
set channel [open $wrapper w]
puts $channel "module bdm_view_top ([join $names {, }]);"
puts $channel [join $declarations \n]
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $channel "  bdm u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# Time the view in the wrapper
# The wrapper is linked ahead of the netlist, because a Verilog module of the
# same name would otherwise take the place of the Liberty cell.
foreach library $::env(BDM_LIBS) {
  read_liberty $library
}
read_liberty $view_lib
read_verilog $wrapper
link_design bdm_view_top
if {[get_property [get_cells u_view] is_hierarchical]} {
  puts "check-liberty: FAIL $corner: the wrapper did not link the Liberty cell"
  exit 1
}
foreach {interface clock inputs outputs} $interfaces {
  if {![llength [get_clocks -quiet $clock]]} {
    create_clock -name $clock -period 10.0 [get_ports $clock]
  }
  foreach port $inputs {
    set_input_delay 0.0 -clock $clock [get_ports $port]
  }
  foreach port $outputs {
    set_output_delay 0.0 -clock $clock [get_ports $port]
    set_load $output_load [get_ports $port]
  }
}

# Propagate the wrapper's clocks
# With an ideal clock, OpenSTA takes the view's clock tree latency out of
# its clock-to-output arcs.
set_propagated_clock [all_clocks]
set view_figures [measure $interfaces]
puts "check-liberty: $corner view gives [dict size $view_figures] figures"

# Time the flat netlist on the same parasitics and constraints
read_verilog $netlist
link_design bdm

# Read the parasitics
# The netlist leaves out the antenna diodes, whose pins the SPEF still
# names, so those warnings are held back.
suppress_msg 1648 1650
read_spef $spef

# Read the view constraints
set ::clock_tree_built 1
source $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Remove the OCV derates, which write_timing_model leaves out of the view
unset_timing_derate

# Load the sampled outputs as in the wrapper
foreach {interface clock inputs outputs} $interfaces {
  foreach port $outputs {
    set_load $output_load [get_ports $port]
  }
}

# Hold back the warning of unrelated clocks, given at every query
suppress_msg 1010
set block_figures [measure $interfaces]
puts "check-liberty: $corner block gives [dict size $block_figures] figures"

# Compare each figure
set failed 0
set compared {}
foreach key [lsort -unique [concat [dict keys $view_figures] [dict keys $block_figures]]] {
  lassign $key interface port check rf
  set label "$corner $interface $port $check $rf"
  if {![dict exists $view_figures $key]} {
    puts "check-liberty: FAIL $label: [format %.4f [dict get $block_figures $key]] ns in the block, none in the view"
    incr failed
    continue
  }
  if {![dict exists $block_figures $key]} {
    puts "check-liberty: FAIL $label: [format %.4f [dict get $view_figures $key]] ns in the view, none in the block"
    incr failed
    continue
  }
  set view [dict get $view_figures $key]
  set block [dict get $block_figures $key]
  set difference [expr {$view - $block}]
  set limit [expr {max($tolerance * abs($block), $floor)}]
  set verdict [expr {abs($difference) > $limit ? "FAIL" : "ok"}]
  puts [format "check-liberty: %-4s %s: view %.4f ns, block %.4f ns, difference %+.1f ps, limit %.1f ps" \
          $verdict $label $view $block [expr {$difference * 1e3}] [expr {$limit * 1e3}]]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  dict set compared $interface [expr {[dict exists $compared $interface] ? [dict get $compared $interface] + 1 : 1}]
}

# Report ports untimed on both sides
foreach {interface clock inputs outputs} $interfaces {
  foreach port [concat $inputs $outputs] {
    if {![llength [dict filter $view_figures script {key value} {expr {[lindex $key 1] eq $port}}]]
        && ![llength [dict filter $block_figures script {key value} {expr {[lindex $key 1] eq $port}}]]} {
      puts "check-liberty: note $corner $interface $port: untimed in the view and in the block"
    }
  }
}

# Require figures from every interface
foreach {interface clock inputs outputs} $interfaces {
  if {![dict exists $compared $interface]} {
    puts "check-liberty: FAIL $corner $interface: no figure could be compared"
    incr failed
  }
}

set total [llength [lsort -unique [concat [dict keys $view_figures] [dict keys $block_figures]]]]
if {$failed} {
  puts "check-liberty: FAIL $corner: $failed failures in $total figures, limit [expr {$tolerance * 100}]% or [expr {$floor * 1e3}] ps"
  exit 1
}
puts "check-liberty: PASS $corner: $total figures within [expr {$tolerance * 100}]% or [expr {$floor * 1e3}] ps"
