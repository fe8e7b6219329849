# Clock tree preparation

set block [ord::get_db_block]

# Take the macro clock pins off the tree
# They join dedicated branches once the tree is built, so that they arrive
# early by the planned offset. The tree builder would otherwise balance them
# with the registers.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {B_CLK A_CLK} {
    set iterm [$inst findITerm $pin_name]
    lappend ::macro_clock_pins [list [$inst getName] $pin_name]
    $iterm disconnect
  }
}
utl::info FLW 9501 "Disconnected [llength $::macro_clock_pins] macro clock pins before the tree"
