# ECO stage 3: hold repair in the shift mode
#
# Reads stage 2's database with sign-off's extraction of it, so that the
# clock arrivals of the mended edges and the branch delays are the extracted
# ones, repairs hold in the shift mode with a 0.05 ns margin, and legalizes
# and routes the hold cells for the next stage's extraction.

source [file join $::env(ECO_FLOW_DIR) eco_common.tcl]
eco_open $::env(ECO_SOURCE_ODB) $::env(ECO_SPEF_DIR)
set block [ord::get_db_block]

eco_mode $::env(BDM_SHIFT_SDC)
puts "eco: shift mode before"
report_worst_slack -min -digits 3
set hold_before [eco_hold_cell_count]
repair_timing -hold -hold_margin 0.05
eco_hold_leftovers 0.05
utl::info FLW 9703 "Hold repair in the shift mode added [expr {[eco_hold_cell_count] - $hold_before}] hold cells"

eco_place_and_route eco_shift_route_drc.rpt
write_db $::env(ECO_RESULT_ODB)
