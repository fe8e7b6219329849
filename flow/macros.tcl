# Macro placement

# Find each beam's four sample-buffer macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set beam_a {}
set beam_b {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_buffer_a[./]} $name]} {
    lappend beam_a $name
  } elseif {[regexp {u_buffer_b[./]} $name]} {
    lappend beam_b $name
  } else {
    utl::error FLW 9301 "macro $name belongs to neither sample buffer"
  }
}
if {[llength $beam_a] != 4 || [llength $beam_b] != 4} {
  utl::error FLW 9302 "expected four macros a beam, found [llength $beam_a] and [llength $beam_b]"
}

# Stack each column from the north edge
# Two pairs face each other across a 120 um channel that holds their capture
# and write registers. R0 has every signal pin on the bottom edge, so the upper
# macro of a pair is R0 and the lower one MX. The backs of the two pairs stand
# 20 um apart.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set master [[$block findInst [lindex $beam_a 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel 120.0
set back_gap 20.0
set column_rows [list \
  [list [expr {$core_top - $height}] R0] \
  [list [expr {$core_top - 2 * $height - $channel}] MX] \
  [list [expr {$core_top - 3 * $height - $channel - $back_gap}] R0] \
  [list [expr {$core_top - 4 * $height - 2 * $channel - $back_gap}] MX]]

# Snap to the manufacturing grid
set tech [[ord::get_db] getTech]
set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]
proc on_grid {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# Place and fix each macro with a 40 um halo, beam A west and beam B east
set halo [expr {round(40 * $dbu)}]
foreach names [list [lsort -dictionary $beam_a] [lsort -dictionary $beam_b]] \
        x [list $core_left [expr {$core_right - $width}]] {
  foreach name $names row $column_rows {
    lassign $row y orientation
    place_macro -macro_name $name -location [list [on_grid $x $grid] [on_grid $y $grid]] \
      -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
    utl::info FLW 9303 [format "%s at %.3f %.3f %s" $name $x $y $orientation]
  }

  # Block the gap between the backs of the two pairs
  set gap_bottom [expr {$core_top - 2 * $height - $channel - $back_gap}]
  odb::dbBlockage_create $block \
    [expr {round($x * $dbu)}] [expr {round($gap_bottom * $dbu)}] \
    [expr {round(($x + $width) * $dbu)}] [expr {round(($gap_bottom + $back_gap) * $dbu)}]
}
