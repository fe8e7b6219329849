# Bad input for the pin and outline check

# Move one signal pin two tracks east and write the copy
read_db $::env(BDM_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm dec_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set shift [expr {round(0.96 * [$block getDbUnitsPerMicron])}]
set layer [$box getTechLayer]
set rect [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$rect
puts "move_pin: moved dec_valid 0.96 um east"
write_db $::env(BAD_DB)
