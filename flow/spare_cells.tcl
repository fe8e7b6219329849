# Spare cells

# ORFS sources this file inside a procedure. The work is done in procedures
# of a namespace, so that no name here can reach a global variable of the
# flow's own scripts.
namespace eval spare_cells {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDbUnitsPerMicron]

  # Group mix: kind, master and count
  # Every input is tied low, eight pins to a tie cell, which is the kit's
  # fanout limit. The global-route step splits any longer tie net, and it
  # can't do that on a dont_touch net. The tie-high cell is left unconnected
  # as a constant for an ECO.
  variable mix {
    nand2 sg13g2_nand2_1  2
    nor2  sg13g2_nor2_1   2
    inv   sg13g2_inv_1    2
    mux2  sg13g2_mux2_1   1
    a21o  sg13g2_a21o_1   1
    buf   sg13g2_buf_2    1
    flop  sg13g2_dfrbpq_1 1
  }
  variable tie_loads 8
  variable lower_kinds {flop mux2 a21o buf}
  variable upper_kinds {nand2 nor2 inv tielo tiehi}

  # Largest distance from the standard-cell area to a group, in um
  # No point of a square tile of side reach * sqrt(2) is farther than reach
  # from its centre.
  variable reach 150.0

  # Geometry helpers, in um
  proc um {value} {
    variable dbu
    return [expr {$value / double($dbu)}]
  }
  proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  proc clamp {value low high} {
    return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
  }
  proc snap {value low pitch} {
    return [expr {$low + round(($value - $low) / $pitch) * $pitch}]
  }

  # Nearest place where a group's centre fits, optionally inside a window
  proc nearest_centre {x y {window {}}} {
    variable centres
    set best {}
    foreach centre $centres {
      lassign $centre x1 y1 x2 y2
      if {$window ne {}} {
        lassign $window wx1 wy1 wx2 wy2
        set x1 [expr {max($x1, $wx1)}]
        set y1 [expr {max($y1, $wy1)}]
        set x2 [expr {min($x2, $wx2)}]
        set y2 [expr {min($y2, $wy2)}]
        if {$x2 < $x1 || $y2 < $y1} {
          continue
        }
      }
      set px [clamp $x $x1 $x2]
      set py [clamp $y $y1 $y2]
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$best eq {} || $distance < [lindex $best 2]} {
        set best [list $px $py $distance]
      }
    }
    return $best
  }

  # Tile of a point, and the groups indexed by tile
  # A group within reach of a point lies in the point's tile or next to
  # it, since a tile is wider and higher than reach.
  proc tile_of {x y} {
    variable grid
    lassign $grid ox oy width height columns rows
    set column [clamp [expr {int(($x - $ox) / $width)}] 0 [expr {$columns - 1}]]
    set row [clamp [expr {int(($y - $oy) / $height)}] 0 [expr {$rows - 1}]]
    return [list $row $column]
  }
  proc index_groups {} {
    variable groups
    variable buckets
    set buckets {}
    dict for {name place} $groups {
      lassign [tile_of {*}$place] row column
      for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
        for {set c [expr {$column - 1}]} {$c <= $column + 1} {incr c} {
          dict lappend buckets [list $r $c] $name
        }
      }
    }
  }
  proc group_distance {x y} {
    variable groups
    variable buckets
    variable reach
    set key [tile_of $x $y]
    set best {}
    if {[dict exists $buckets $key]} {
      foreach name [dict get $buckets $key] {
        lassign [dict get $groups $name] gx gy
        set distance [expr {hypot($gx - $x, $gy - $y)}]
        if {$best eq {} || $distance < $best} {
          set best $distance
        }
      }
    }
    if {$best ne {} && $best <= $reach} {
      return $best
    }
    dict for {name place} $groups {
      lassign $place gx gy
      set distance [expr {hypot($gx - $x, $gy - $y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
      }
    }
    return $best
  }

  # Worst sample, or nothing if every sample is within the limit
  proc worst_sample {limit} {
    variable samples
    set worst {}
    foreach sample $samples {
      set distance [group_distance {*}$sample]
      if {$distance > $limit && ($worst eq {} || $distance > [lindex $worst 2])} {
        set worst [list {*}$sample $distance]
      }
    }
    return $worst
  }

  # Standard-cell area: the rows less the macros, their halos and hard blockages
  # A keep-out that touches a row removes its whole span from that row, and
  # stacked row pieces of equal span are merged into rectangles.
  proc standard_cell_areas {} {
    variable block
    variable row_orient
    set keepouts {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set x1 [expr {$x1 - [um [$halo xMin]]}]
        set y1 [expr {$y1 - [um [$halo yMin]]}]
        set x2 [expr {$x2 + [um [$halo xMax]]}]
        set y2 [expr {$y2 + [um [$halo yMax]]}]
      }
      lappend keepouts [list $x1 $y1 $x2 $y2]
    }
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lappend keepouts [box_um [$blockage getBBox]]
      }
    }

    set pieces {}
    set row_orient {}
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] x1 y1 x2 y2
      dict set row_orient [format %.3f $y1] [$row getOrient]
      set spans [list [list $x1 $x2]]
      foreach keepout $keepouts {
        lassign $keepout kx1 ky1 kx2 ky2
        if {$ky1 >= $y2 || $ky2 <= $y1} {
          continue
        }
        set cut {}
        foreach span $spans {
          lassign $span a b
          if {$kx1 > $a && min($b, $kx1) > $a} {
            lappend cut [list $a [expr {min($b, $kx1)}]]
          }
          if {$kx2 < $b && $b > max($a, $kx2)} {
            lappend cut [list [expr {max($a, $kx2)}] $b]
          }
        }
        set spans $cut
      }
      foreach span $spans {
        lappend pieces [list {*}$span $y1 $y2]
      }
    }

    set areas {}
    foreach piece [lsort -real -index 2 $pieces] {
      lassign $piece x1 x2 y1 y2
      set merged 0
      for {set i 0} {$i < [llength $areas]} {incr i} {
        lassign [lindex $areas $i] ax1 ay1 ax2 ay2
        if {abs($ax1 - $x1) < 1e-6 && abs($ax2 - $x2) < 1e-6 && abs($ay2 - $y1) < 1e-6} {
          lset areas $i 3 $y2
          set merged 1
          break
        }
      }
      if {!$merged} {
        lappend areas [list $x1 $y1 $x2 $y2]
      }
    }
    return $areas
  }

  # Make one group's cells and tie nets, around its centre
  # Inputs are tied in the order of the mix. The flop and a net that
  # reaches it stay free of dont_touch, because the tree builder stops on a
  # dont_touch register (ODB-0370).
  proc make_group {group x y} {
    variable block
    variable db
    variable dbu
    variable mix
    variable tie_loads
    variable low_count
    variable row_orient
    variable lower_kinds
    variable upper_kinds
    variable footprint
    lassign $footprint lower_width upper_width site_width row_height core_x1 core_y1

    set cells {}
    foreach {kind name count} $mix {
      for {set k 0} {$k < $count} {incr k} {
        dict lappend cells $kind [odb::dbInst_create $block [$db findMaster $name] spare_${group}_${kind}_$k]
      }
    }
    for {set k 0} {$k < $low_count} {incr k} {
      dict lappend cells tielo [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tielo_$k]
    }
    dict lappend cells tiehi [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${group}_tiehi_0]

    # Tie the inputs low
    set loads $tie_loads
    set net_index -1
    set nets {}
    set free_nets {}
    foreach {kind name count} $mix {
      foreach inst [dict get $cells $kind] {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {$loads == $tie_loads} {
            incr net_index
            set net [odb::dbNet_create $block spare_${group}_low_$net_index]
            [[lindex [dict get $cells tielo] $net_index] findITerm L_LO] connect $net
            lappend nets $net
            set loads 0
          }
          $iterm connect $net
          incr loads
          if {$kind eq "flop"} {
            dict set free_nets $net 1
          }
        }
      }
    }

    # Place two rows around the centre, the flop's row below
    set middle [snap $y $core_y1 $row_height]
    foreach kinds [list $lower_kinds $upper_kinds] width [list $lower_width $upper_width] \
      row_y [list [expr {$middle - $row_height}] $middle] {
      set cursor [snap [expr {$x - $width / 2.0}] $core_x1 $site_width]
      set key [format %.3f $row_y]
      set orient [expr {[dict exists $row_orient $key] ? [dict get $row_orient $key] : "R0"}]
      foreach kind $kinds {
        foreach inst [dict get $cells $kind] {
          $inst setOrient $orient
          $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($row_y * $dbu)}]
          $inst setPlacementStatus PLACED
          set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
        }
      }
    }

    # Note what dont_touch is set on once the supplies are connected
    variable protected
    dict for {kind insts} $cells {
      if {$kind ne "flop"} {
        lappend protected {*}$insts
      }
    }
    foreach net $nets {
      if {![dict exists $free_nets $net]} {
        lappend protected $net
      }
    }
    return [llength [concat {*}[dict values $cells]]]
  }

  proc add {} {
    variable block
    variable db
    variable mix
    variable tie_loads
    variable low_count
    variable lower_kinds
    variable upper_kinds
    variable reach
    variable centres
    variable grid
    variable groups
    variable samples
    variable footprint

    # Refuse a database that has spares already
    set existing 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        incr existing
      }
    }
    if {$existing > 0} {
      utl::error FLW 9801 "$existing spare_* cells exist already, and spares are added only once"
    }

    # Count the tie cells and size the footprint
    set widths {}
    set input_count 0
    foreach {kind name count} $mix {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        utl::error FLW 9802 "no master $name for the spare $kind"
      }
      dict set widths $kind [expr {[um [$master getWidth]] * $count}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          incr input_count $count
        }
      }
    }
    set low_count [expr {($input_count + $tie_loads - 1) / $tie_loads}]
    dict set widths tielo [expr {[um [[$db findMaster sg13g2_tielo] getWidth]] * $low_count}]
    dict set widths tiehi [um [[$db findMaster sg13g2_tiehi] getWidth]]
    set lower_width [tcl::mathop::+ {*}[lmap kind $lower_kinds {dict get $widths $kind}]]
    set upper_width [tcl::mathop::+ {*}[lmap kind $upper_kinds {dict get $widths $kind}]]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [um [$site getWidth]]
    set row_height [um [$site getHeight]]
    lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
    set footprint [list $lower_width $upper_width $site_width $row_height $core_x1 $core_y1]

    # Find where a group's centre fits
    set areas [standard_cell_areas]
    set half_width [expr {max($lower_width, $upper_width) / 2.0 + $site_width}]
    set centres {}
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {$x2 - $x1 >= 2 * $half_width && $y2 - $y1 >= 2 * $row_height} {
        lappend centres [list [expr {$x1 + $half_width}] [expr {$y1 + $row_height}] \
          [expr {$x2 - $half_width}] [expr {$y2 - $row_height}]]
      }
    }

    # Lay the tiles over the core
    set pitch [expr {$reach * sqrt(2.0)}]
    set columns [expr {int(ceil(($core_x2 - $core_x1) / $pitch))}]
    set rows [expr {int(ceil(($core_y2 - $core_y1) / $pitch))}]
    set tile_width [expr {($core_x2 - $core_x1) / $columns}]
    set tile_height [expr {($core_y2 - $core_y1) / $rows}]
    set grid [list $core_x1 $core_y1 $tile_width $tile_height $columns $rows]

    # Put a group at the centre of every tile
    # A tile whose centre lies in a keep-out gets its group at the nearest
    # place inside the tile where a group fits, and none if there is none.
    set groups {}
    set skipped 0
    set moved {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set tx1 [expr {$core_x1 + $column * $tile_width}]
        set ty1 [expr {$core_y1 + $row * $tile_height}]
        set tile [list $tx1 $ty1 [expr {$tx1 + $tile_width}] [expr {$ty1 + $tile_height}]]
        set place [nearest_centre [expr {$tx1 + $tile_width / 2.0}] [expr {$ty1 + $tile_height / 2.0}] $tile]
        if {$place eq {}} {
          incr skipped
          continue
        }
        set name [format r%02dc%02d $row $column]
        lassign $place px py distance
        dict set groups $name [list $px $py]
        if {$distance > 0.0} {
          lappend moved [list $name $distance]
        }
      }
    }

    # Sample the standard-cell area every 5 um and at its corners
    # A sample stands for the points around it, so samples are held to
    # reach less half a sample's diagonal.
    set step 5.0
    set limit [expr {$reach - $step / sqrt(2.0)}]
    set samples {}
    set cell_area 0.0
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      set cell_area [expr {$cell_area + ($x2 - $x1) * ($y2 - $y1)}]
      set xs {}
      for {set i 0} {$x1 + $i * $step < $x2} {incr i} {
        lappend xs [expr {$x1 + $i * $step}]
      }
      lappend xs $x2
      set ys {}
      for {set i 0} {$y1 + $i * $step < $y2} {incr i} {
        lappend ys [expr {$y1 + $i * $step}]
      }
      lappend ys $y2
      foreach x $xs {
        foreach y $ys {
          lappend samples [list $x $y]
        }
      }
    }

    # Add a group where the area is still out of reach
    set added 0
    index_groups
    while {[set worst [worst_sample $limit]] ne {}} {
      if {$added == 100} {
        utl::error FLW 9803 "standard-cell area still farther than $reach um from a spare group after 100 added groups"
      }
      lassign [nearest_centre {*}[lrange $worst 0 1]] px py
      lassign [tile_of $px $py] row column
      set suffix 0
      while {[dict exists $groups [format r%02dc%02d%c $row $column [expr {97 + $suffix}]]]} {
        incr suffix
      }
      dict set groups [format r%02dc%02d%c $row $column [expr {97 + $suffix}]] [list $px $py]
      index_groups
      incr added
    }

    # Drop moved groups that their neighbours cover
    # They are tried from the one moved farthest, and each is dropped only
    # if every sample around it stays within reach of another group.
    set dropped 0
    foreach entry [lsort -real -decreasing -index 1 $moved] {
      set name [lindex $entry 0]
      set place [dict get $groups $name]
      lassign $place gx gy
      dict unset groups $name
      index_groups
      set covered 1
      foreach sample $samples {
        lassign $sample x y
        if {abs($x - $gx) <= $reach && abs($y - $gy) <= $reach && [group_distance $x $y] > $limit} {
          set covered 0
          break
        }
      }
      if {$covered} {
        incr dropped
      } else {
        dict set groups $name $place
        index_groups
      }
    }

    # Make the groups and connect their supplies
    variable protected {}
    set cell_count 0
    foreach name [lsort [dict keys $groups]] {
      incr cell_count [make_group $name {*}[dict get $groups $name]]
    }
    global_connect

    # Keep the cells and nets from repair and removal
    # A later global_connect skips a dont_touch cell, so it is set after
    # the supplies are connected.
    foreach object $protected {
      $object setDoNotTouch 1
    }

    # Check that every spare but the flops is protected
    set open {}
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]
          && [[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} {
        lappend open [$inst getName]
      }
    }
    if {[llength $open] > 0} {
      utl::error FLW 9804 "[llength $open] spare cells without dont_touch ([lrange $open 0 2])"
    }

    # Report the count, the area and the largest distance
    set standard_area 0.0
    set spare_area 0.0
    set farthest_cell 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        continue
      }
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      set standard_area [expr {$standard_area + $area}]
      if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
      }
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set farthest_cell [expr {max($farthest_cell, [group_distance $x $y])}]
    }
    set farthest_area 0.0
    foreach sample $samples {
      set farthest_area [expr {max($farthest_area, [group_distance {*}$sample])}]
    }
    set group_count [dict size $groups]
    utl::info FLW 9805 [format "Spare cells: %d groups of %d cells, %.0f um2 in all, %.2f%% of the %.0f um2 of standard cells" \
      $group_count [expr {$cell_count / $group_count}] $spare_area \
      [expr {100.0 * $spare_area / $standard_area}] $standard_area]
    utl::info FLW 9806 [format "Spare grid: %d x %d tiles of %.1f x %.1f um, %d in keep-outs, %d groups moved to the nearest place that fits, %d of them dropped, %d added" \
      $columns $rows $tile_width $tile_height $skipped [llength $moved] $dropped $added]
    utl::info FLW 9807 [format "Largest distance to a spare group: %.1f um from the standard-cell area (%.0f um2), %.1f um from a cell centre, limit %.0f um" \
      $farthest_area $cell_area $farthest_cell $reach]
    if {$farthest_area > $reach} {
      utl::error FLW 9808 [format "standard-cell area %.1f um from the nearest spare group, over %.0f um" $farthest_area $reach]
    }
  }
}

spare_cells::add
