# Setup repair before the clock tree

# Read the functional constraints again
# The placement constraints were written before the chains were stitched, so
# they lack the exceptions on the lockup latches.
read_sdc $::env(BDM_FUNC_SDC)

# Repair setup against the ideal clocks and their planned offsets
# The margin covers the skew that the built tree adds to short paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -max_buffer_percent 2

# Remove the buffer chains that the repair strung
source [file join [file dirname [info script]] remove_chains.tcl]

# Legalize the resized and added cells
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Connect the supplies of new cells
source [file join [file dirname [info script]] connect_supplies.tcl]
