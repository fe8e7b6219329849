# Buffer chains left by setup repair

# repair_timing can string dozens of rebuffer cells in series on one local
# net and then give up on that path. Chains of four or more are removed, so
# that the next repair starts from the plain net.
set chain_block [ord::get_db_block]
set chain_heads {}
set chain_next [dict create]
foreach inst [$chain_block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    dict set chain_next [[$driver getInst] getName] [$inst getName]
  } else {
    lappend chain_heads [$inst getName]
  }
}
set chain_cells {}
set chain_count 0
foreach head $chain_heads {
  set chain [list $head]
  while {[dict exists $chain_next [lindex $chain end]]} {
    lappend chain [dict get $chain_next [lindex $chain end]]
  }
  if {[llength $chain] >= 4} {
    lappend chain_cells {*}$chain
    incr chain_count
  }
}

# Remove the chains by name, since an empty list would strip every buffer
if {[llength $chain_cells]} {
  remove_buffers {*}$chain_cells
}
utl::info FLW 9601 "Removed [llength $chain_cells] buffers in $chain_count chains of four or more"
