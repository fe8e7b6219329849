# Scan flop replacement

# Rebuild every register as the scan flop before the grid is built
# The kit's scan_replace crashes once the power grid exists, and odb's
# swapMaster refuses a master with other pins, so each register is recreated
# under its own name with its D, CLK, RESET_B and Q nets. SCD and SCE stay open
# until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set inverter_master [$db findMaster sg13g2_inv_1]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || $name in {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}} {
    continue
  }
  if {![regexp {^sg13g2_dfrbpq?_\d$} $name]} {
    utl::error FLW 9101 "[$inst getName]: no scan version of $name"
  }
  lappend registers $inst
}

set inverted 0
foreach inst $registers {
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK RESET_B Q} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }

  # Move an inverted output onto an inverter, since the scan flop has Q alone
  set inverted_pin [$inst findITerm Q_N]
  if {$inverted_pin ne "NULL" && [$inverted_pin getNet] ne "NULL"} {
    set q_pin [$scan findITerm Q]
    if {[$q_pin getNet] eq "NULL"} {
      $q_pin connect [odb::dbNet_create $block "${name}_q"]
    }
    set inverter [odb::dbInst_create $block $inverter_master "${name}_qn"]
    [$inverter findITerm A] connect [$q_pin getNet]
    [$inverter findITerm Y] connect [$inverted_pin getNet]
    incr inverted
  }

  odb::dbInst_destroy $inst
  $scan rename $name
}
utl::info FLW 9103 "Scan replacement: [llength $registers] registers rebuilt as sg13g2_sdfrbpq_1, $inverted inverted outputs moved to inverters"

# Read the functional constraints onto the scan netlist
read_sdc $::env(BDM_FUNC_SDC)
