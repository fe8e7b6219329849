# Global routing capacity

# Narrow the lower layers, which the cells' pins and the short local wires
# crowd. These are set here and not in the floorplan's FASTROUTE_TCL, because
# the placer reads that one and would spread the cells for them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Buffer the scan enable
# The functional constraints hold scan_en and test_mode by case analysis, so
# the earlier repairs left the scan enable as one net to every scan flop.
# Lift the case analysis for one repair_design, which buffers it, and restore
# it. Unbuffered, the net also stalls antenna repair for over half an hour.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement

# Rename nets that share the name of a cell
# Cells added by script can give a cell and its output net one name, and a
# Verilog reader then refuses the written netlist.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}
