# Hand-off views

set results $::env(BDM_RESULTS)
set handoff $::env(BDM_HANDOFF)
set view $::env(BDM_VIEW)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
file mkdir $handoff
puts "views: $view from $results/6_final.odb"

# Pick the corner's libraries
set libraries [dict create \
  slow [list ${cell_lib}_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
  typ  [list ${cell_lib}_typ_1p20V_25C.lib ${sram_lib}_typ_1p20V_25C.lib] \
  fast [list ${cell_lib}_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]
set corner [expr {[dict exists $libraries $view] ? $view : "typ"}]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $results/6_final.odb

# Write the abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $handoff/bdm.lef
  puts "views: wrote $handoff/bdm.lef"
  exit 0
}

# Read the mode's constraints on the built tree
set mode [expr {$view in {func shift} ? $view : "func"}]
set ::clock_tree_built 1
source constraints/bdm_$mode.sdc

# Time the corner on the extracted parasitics
read_spef $handoff/bdm.spef
set_propagated_clock [all_clocks]

# Drop the source latency, which write_timing_model would add to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bdm_$corner -cell_name bdm $handoff/bdm_$corner.lib
puts "views: wrote $handoff/bdm_$corner.lib"
