# Block outline

# Derive the core from the planned utilization
# Standard cells after scan replacement come from the synthesis of the full
# RTL at LAGS = 8 with Booth multipliers: 53,184 cells and 873,543 um2 without
# the synthesis buffers, with the registers counted as sg13g2_sdfrbpq_1. The macros are eight
# RM_IHPSG13_2P_512x32_c2_bm_bist of 685.49 x 219.77 um. The core is a 2:1
# rectangle whose area puts both at 52%, rounded to whole sites and rows.
set cell_area_after_scan 873543.0
set macro_area [expr {8 * 685.49 * 219.77}]
set utilization 0.52
set core_area [expr {($cell_area_after_scan + $macro_area) / $utilization}]
set site_width 0.48
set row_height 3.78
set core_height [expr {$row_height * round(sqrt($core_area / 2.0) / $row_height)}]
set core_width [expr {$site_width * round(2.0 * $core_height / $site_width)}]

# Keep the margin on the site and track grids
# The die, not only the core, is 2:1, since chip integration reserves a 2:1
# slot. With three rows above and below, 47 sites either side give exactly
# twice the height.
set margin_y [expr {3 * $row_height}]
set margin_x [expr {47 * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 $die_width $die_height]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_width $core_height $die_width $die_height]

# Report what this netlist gives against the plan
# The synthesis buffers are removed before the registers are swapped, so they
# are left out here.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
set netlist_cell_area 0.0
set netlist_macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set netlist_macro_area [expr {$netlist_macro_area + $area}]
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    continue
  } elseif {[$master isSequential]} {
    set netlist_cell_area [expr {$netlist_cell_area + $scan_area}]
  } else {
    set netlist_cell_area [expr {$netlist_cell_area + $area}]
  }
}
puts [format "Cells after scan %.0f um2 (planned %.0f), macros %.0f um2, utilization %.1f%%" \
  $netlist_cell_area $cell_area_after_scan $netlist_macro_area \
  [expr {100.0 * ($netlist_cell_area + $netlist_macro_area) / ($core_width * $core_height)}]]
