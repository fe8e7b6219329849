# Nets over the fanout limit

# The kit's fanout limit of 8 holds on every net. A buffer that drives more
# loads than that is copied: the loads are sorted along the axis of their
# widest spread and cut into groups of at most eight, the group nearest the
# buffer stays on it, and each other group gets a copy of the buffer beside
# it, on the buffer's input net, so that each group keeps the wire and the
# drive that it had. The capture channel buffers of flow/post_cts.tcl give
# such nets when one channel takes more than 64 capture registers. Antenna
# diodes are not loads, as in sign-off's fanout count. The split is the last
# change of the ECO's first stage and times nothing; the later stages time
# the nets that it changed on their new extraction, and the hold repairs of
# the last two stages mend the arrivals that it moved.
set fanout_limit 8
proc fanout_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  return $loads
}
set crowded {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [fanout_loads $net]] <= $fanout_limit} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 9711 "[$net getName] has [llength [fanout_loads $net]] loads and no buffer to copy"
    continue
  }
  lappend crowded [list $net [$driver getInst]]
}
set copies 0
foreach entry $crowded {
  lassign $entry net buffer
  set loads [fanout_loads $net]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  lassign [$buffer getLocation] bx by
  set members_of {}
  set nearest 0
  set nearest_distance ""
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set cx [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / double([llength $members]))}]
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $g
      set nearest_distance $distance
    }
    lappend members_of [list $members $cx $cy]
  }
  set input_net [[$buffer findITerm A] getNet]
  for {set g 0} {$g < $groups} {incr g} {
    if {$g == $nearest} {
      continue
    }
    lassign [lindex $members_of $g] members cx cy
    set name [$buffer getName]_fanout_$g
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    $copy setLocation $bx $by
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input_net
    # A net named like its cell would make the written netlist unreadable.
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType [$net getSigType]
    [$copy findITerm X] connect $output_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output_net
    }
    incr copies
  }
  utl::info FLW 9712 "[$net getName]: [llength $loads] loads shared over [$buffer getName] and [expr {$groups - 1}] copies"
}
utl::info FLW 9713 "Split [llength $crowded] nets over $fanout_limit loads with $copies buffer copies"
