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

set ::clock_tree_built 1

# Derive the view constraints without port drivers
# write_timing_model adds a port's driving cell into every arc from that
# port, and a clock port's into every arc of its clock (about 55 ps at slow).
# The chip times its own drivers up to the block's pins, so the driving cell
# is dropped on every input, not only on the clocks.
set view_sdc $::env(BDM_VIEW_SDC)
set channel [open constraints/bdm_func.sdc]
set constraints [read $channel]
close $channel
set dropped [regsub -all -line {^set_driving_cell\s.*$} $constraints {} constraints]
file mkdir [file dirname $view_sdc]
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel
puts "views: $view_sdc has the functional constraints less $dropped set_driving_cell line(s)"

# Read them on the built tree
source $view_sdc

# Check that no port keeps a driving cell
set resolved $view_sdc.resolved
write_sdc -no_timestamp $resolved
set channel [open $resolved]
set written [read $channel]
close $channel
if {[regexp -line {^set_driving_cell\s.*$} $written line]} {
  puts "views: FAIL a driving cell is left in the view constraints: $line"
  exit 1
}

# Time the corner on its own extracted parasitics
set spef $::env(BDM_SPEF)
if {![file exists $spef]} {
  puts "views: FAIL no parasitics $spef"
  exit 1
}
read_spef $spef
set_propagated_clock [all_clocks]
puts "views: $corner timed on $spef"

# Drop the source latency, which write_timing_model would add to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bdm_$corner -cell_name bdm $handoff/bdm_$corner.lib
puts "views: wrote $handoff/bdm_$corner.lib"
