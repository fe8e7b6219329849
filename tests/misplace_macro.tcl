# Bad input for the floorplan check

# Move one beam-A macro 10 um off the west edge and write the copy
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_buffer_a[./]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus FIRM
    puts "misplace: moved [$inst getName] 10 um east"
    break
  }
}
write_db $::env(BAD_DB)
