# Bad inputs for the spare-cell part of the floorplan check

# Rename one spare flop, or leave one spare input floating, and write the copy
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$fault eq "rename" && [regexp {^spare_(.*)_flop_0$} $name -> group]} {
    $inst rename ${group}_flop
    puts "spare_fault: renamed $name to ${group}_flop"
    break
  }
  if {$fault eq "float" && [string match spare_*_nand2_0 $name]} {
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    puts "spare_fault: disconnected $name/A from [$net getName]"
    break
  }
}
write_db $::env(BAD_DB)
