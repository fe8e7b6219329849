# Abstract pins for the chip

set script lef_pins

proc give_up {message} {
  puts "lef_pins: FAIL $message"
  exit 1
}

set database $::env(BDM_ODB)
set abstract $::env(BDM_LEF)
set cell_lefs $::env(BDM_CELL_LEFS)
foreach path [concat $database $abstract $cell_lefs] {
  if {![file readable $path]} {
    give_up "missing file $path"
  }
}

# Read the cells' antenna areas
# A pin may list its area once for each layer, so the largest entry is taken.
foreach path $cell_lefs {
  set handle [open $path]
  set macro ""
  set pin ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      set known($macro) 1
    } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area] && $macro ne ""} {
      set key [string tolower $kind],$macro,$pin
      if {![info exists antenna($key)] || $area > $antenna($key)} {
        set antenna($key) $area
      }
    }
  }
  close $handle
  puts "$script: antenna areas from $path"
}

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the gate and diffusion areas on each signal pin's net
set figures [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diffusion 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {![info exists known($name)]} {
        give_up "no LEF of $name, which [$bterm getName] reaches"
      }
      if {[info exists antenna(gate,$name,$pin)]} {
        set gate [expr {$gate + $antenna(gate,$name,$pin)}]
      }
      if {[info exists antenna(diff,$name,$pin)]} {
        set diffusion [expr {$diffusion + $antenna(diff,$name,$pin)}]
      }
    }
  }
  dict set figures [$bterm getName] [list $gate $diffusion]
}

# Find the TopMetal1 straps
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set spacing [$top_layer getSpacing]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  give_up "no TopMetal1 straps in $database"
}
puts "$script: [llength $straps] TopMetal1 straps, kept [expr {$spacing / double($units)}] um clear of obstruction"

# Rectangle less a hole, as up to four rectangles
proc subtract {rectangle hole} {
  lassign $rectangle x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $rectangle]
  }
  set pieces {}
  if {$hx1 > $x1} {
    lappend pieces [list $x1 $y1 $hx1 $y2]
  }
  if {$hx2 < $x2} {
    lappend pieces [list $hx2 $y1 $x2 $y2]
  }
  set left [expr {max($x1, $hx1)}]
  set right [expr {min($x2, $hx2)}]
  if {$hy1 > $y1} {
    lappend pieces [list $left $y1 $right $hy1]
  }
  if {$hy2 < $y2} {
    lappend pieces [list $left $hy2 $right $y2]
  }
  return $pieces
}

proc microns {value} {
  global units
  return [format %.3f [expr {$value / double($units)}]]
}

# Rewrite the abstract
# write_abstract_lef obstructs each used layer over the whole block, which
# hides the TopMetal1 straps from the chip. The TopMetal1 obstruction is cut
# back to leave each strap and its spacing open, so that the chip's TopVia2
# can land on any strap.
set handle [open $abstract]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set output {}
set pin ""
set in_obstruction 0
set layer ""
set obstruction {}
set antenna_pins 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    lappend output $line
    continue
  }
  if {[regexp {^  END (\S+)} $line]} {
    set pin ""
  }
  if {[regexp {^  OBS} $line]} {
    set in_obstruction 1
  }
  if {$in_obstruction && [regexp {^  END\s*$} $line]} {
    set in_obstruction 0
  }

  # Drop figures of an earlier pass
  if {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA} $line]} {
    continue
  }

  # Put the figures after the pin's use
  if {$pin ne "" && [regexp {^\s+USE SIGNAL} $line]} {
    lappend output $line
    if {![dict exists $figures $pin]} {
      give_up "$abstract has pin $pin, which $database does not"
    }
    lassign [dict get $figures $pin] gate diffusion
    if {$diffusion > 0} {
      lappend output [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    if {$gate > 0} {
      lappend output [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$gate > 0 || $diffusion > 0} {
      incr antenna_pins
    }
    continue
  }

  # Cut the straps out of the TopMetal1 obstruction
  if {$in_obstruction && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
    lappend output $line
    if {$layer eq "TopMetal1"} {
      set cut_at [llength $output]
    }
    continue
  }
  if {$in_obstruction && $layer eq "TopMetal1" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
    lappend obstruction [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
    continue
  }
  lappend output $line
}
if {[info exists cut_at]} {
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set hole [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    set remaining {}
    foreach rectangle $obstruction {
      lappend remaining {*}[subtract $rectangle $hole]
    }
    set obstruction $remaining
  }
  set rectangles [lmap rectangle $obstruction {
    format "     RECT  %s ;" [join [lmap value $rectangle {microns $value}] " "]
  }]
  set output [linsert $output $cut_at {*}$rectangles]
  puts "$script: TopMetal1 obstruction now [llength $obstruction] rectangles around the straps"
}

set handle [open $abstract w]
puts $handle [join $output \n]
close $handle
puts "$script: antenna figures on $antenna_pins of [dict size $figures] signal pins of $abstract"
dict for {pin areas} $figures {
  lassign $areas gate diffusion
  if {$gate == 0 && $diffusion == 0} {
    puts "$script: $pin reaches no gate and no diffusion"
  }
}
