# Netlist view

set database $::env(BDM_ODB)
set netlist $::env(BDM_NETLIST)
if {![file readable $database]} {
  puts "netlist_view: FAIL missing file $database"
  exit 1
}
read_db $database

# Drop the fillers and keep the antenna diodes
# The diodes are devices of the GDS and nodes of the extracted parasitics,
# so a netlist without them fails the chip's LVS and breaks the RC trees of
# their nets when the SPEF is read.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap terminal [$master getMTerms] {
      if {[$terminal getSigType] in {POWER GROUND}} continue
      set terminal
    }]
    if {[llength $signals] == 0} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $netlist

# Count what the view holds
set diodes 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
puts "netlist_view: wrote $netlist without [llength $fillers] filler masters, with $diodes antenna diodes"
