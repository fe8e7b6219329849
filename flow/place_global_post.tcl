# After global placement

# Stitch the scan chains, then add the spare cells
# The spares come last, so that their flops join no chain.
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir spare_cells.tcl]
