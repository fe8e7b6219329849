# Bad input for the hold-buffer check

# Find the first hold cell and the highest number of an inserted cell
read_db $::env(BDM_ODB)
set block [ord::get_db_block]
set hold ""
set highest 0
foreach inst [$block getInsts] {
  if {[regexp {^[a-z][a-z_]*[a-z](\d+)$} [$inst getName] -> number] && $number > $highest} {
    set highest $number
  }
  if {$hold eq "" && [regexp {^hold\d+$} [$inst getName]]} {
    set hold $inst
  }
}

# Put one more delay cell between that hold cell and its loads
set name hold[expr {$highest + 1}]
set extra [odb::dbInst_create $block [$hold getMaster] $name]
$extra setLocation {*}[$hold getLocation]
$extra setPlacementStatus PLACED
set net [[$hold findITerm X] getNet]
set extra_net [odb::dbNet_create $block ${name}_net]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $extra_net
  }
}
[$extra findITerm A] connect $net
[$extra findITerm X] connect $extra_net
puts "extra_hold_buffer: added $name behind [$hold getName]"
write_db $::env(BAD_DB)
