# Abstract against the layout

set script check_lef

proc give_up {message} {
  puts "check_lef: FAIL $message"
  exit 1
}

set database $::env(BDM_ODB)
set abstract $::env(BDM_LEF)
foreach path [list $database $abstract] {
  if {![file readable $path]} {
    give_up "missing file $path"
  }
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "$script: $abstract against $database"

# Read the pins and obstructions of the abstract
set handle [open $abstract]
set pin ""
set in_obstruction 0
set layer ""
set pins [dict create]
set obstructions [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    dict set pins $pin [dict create direction "" use "" gate 0 diffusion 0 shapes {}]
  } elseif {[regexp {^  OBS} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^  END} $line]} {
    set pin ""
    set in_obstruction 0
  } elseif {[regexp {^\s+LAYER (\S+)} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^\s+DIRECTION (\S+)} $line -> value]} {
    dict set pins $pin direction $value
  } elseif {$pin ne "" && [regexp {^\s+USE (\S+)} $line -> value]} {
    dict set pins $pin use $value
  } elseif {$pin ne "" && [regexp {^\s+ANTENNAGATEAREA ([0-9.]+)} $line -> value]} {
    dict set pins $pin gate $value
  } elseif {$pin ne "" && [regexp {^\s+ANTENNADIFFAREA ([0-9.]+)} $line -> value]} {
    dict set pins $pin diffusion $value
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
    set rectangle [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
    if {$in_obstruction} {
      dict lappend obstructions $layer $rectangle
    } elseif {$pin ne ""} {
      dict with pins $pin {
        lappend shapes [list $layer $rectangle]
      }
    }
  } elseif {[regexp {^\s+(RECT|POLYGON)} $line]} {
    give_up "unparsed shape in $abstract: [string trim $line]"
  }
}
close $handle
if {[dict size $pins] == 0} {
  give_up "$abstract has no pins"
}
puts "$script: [dict size $pins] pins, obstructions on [join [dict keys $obstructions] {, }]"

# Distance between two rectangles, zero where they touch or overlap
proc gap {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  return [expr {hypot($dx, $dy)}]
}

proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}
}

# Check each TopMetal1 strap
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set spacing [$top_layer getSpacing]
set top_obstructions [expr {[dict exists $obstructions TopMetal1] ? [dict get $obstructions TopMetal1] : {}}]
set straps 0
set misses 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
        continue
      }
      incr straps
      set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set label "$name strap at x [format %.2f [expr {[$box xMin] / double($units)}]] um"
      set shown 0
      if {[dict exists $pins $name]} {
        foreach shape [dict get $pins $name shapes] {
          lassign $shape layer rectangle
          if {$layer eq "TopMetal1" && [contains $rectangle $strap]} {
            set shown 1
          }
        }
      }
      if {!$shown} {
        puts "$script: MISS $label is no $name pin shape on TopMetal1"
        incr misses
      }
      set nearest ""
      foreach rectangle $top_obstructions {
        set distance [gap $rectangle $strap]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne "" && $nearest < $spacing} {
        puts [format "%s: MISS %s has a TopMetal1 obstruction %.3f um away, %.3f um needed" \
          $script $label [expr {$nearest / $units}] [expr {$spacing / double($units)}]]
        incr misses
      }
    }
  }
}
if {$straps == 0} {
  give_up "no TopMetal1 straps in $database"
}
puts "$script: $straps TopMetal1 straps checked against the supply pins and [llength $top_obstructions] TopMetal1 obstructions"

# Check the antenna figures of each signal pin
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    puts "$script: MISS $name is not in the abstract"
    incr misses
    continue
  }
  set gates 0
  set drivers 0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" || [$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr gates
      }
    }
  }
  if {$gates > 0 && [dict get $pins $name gate] <= 0} {
    puts "$script: MISS $name reaches $gates gates but has no ANTENNAGATEAREA"
    incr misses
  }
  if {$drivers > 0 && [dict get $pins $name diffusion] <= 0} {
    puts "$script: MISS $name reaches $drivers diffusions but has no ANTENNADIFFAREA"
    incr misses
  }
}
puts "$script: antenna figures of $signal_pins signal pins checked"

if {$misses} {
  puts "$script: FAIL, $misses misses in $abstract"
  exit 1
}
puts "$script: PASS, every TopMetal1 strap is an open supply pin shape and every connected signal pin has its antenna figures"
