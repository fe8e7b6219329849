# Placed timing report

# Read the placed database at the slow corner with the functional constraints
set results $::env(RESULTS_DIR)
set root $::env(BDM_ROOT)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/3_place.odb
read_sdc $root/constraints/bdm_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
puts "report: [file normalize $results/3_place.odb], slow corner, placement parasitics, ideal clocks with the planned offsets"

# Count cells and area
set block [ord::get_db_block]
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
puts [format "report: %d cells (%d buffers), %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%%" \
  $cells $buffers $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Setup slack by capturing clock
foreach clock {clk_core clk_smp hclk} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -to [get_clocks $clock] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < [$worst slack]} {
      set worst $path_end
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts "report: $clock has no timed endpoint"
    continue
  }
  set start [get_full_name [[[$worst path] start_path] pin]]
  set end [get_full_name [[$worst path] pin]]
  puts [format "report: %-8s WNS %7.3f ns  TNS %9.3f ns  %5d failing endpoints  worst %s -> %s" \
    $clock [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $total] $failing $start $end]
}

# SRAM read paths and macro inputs
set sram_cells [get_cells -hierarchical u_buffer_?.u_sram_*.u_macro]
set macro_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set macro_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
foreach label {read input} selection [list [list -through $macro_outputs] [list -to $macro_inputs]] {
  set path_end [lindex [find_timing_paths {*}$selection -path_delay max] 0]
  if {$path_end ne ""} {
    puts [format "report: SRAM %-5s worst slack %7.3f ns  %s -> %s" $label [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [[$path_end path] pin]]]
  }
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3

# Save the layout picture, 2 um to the pixel
save_image -resolution 2 $::env(PICTURE)
puts "report: picture $::env(PICTURE)"
