# Pin placement

# Collect the ports as buses, each LSB first
set block [ord::get_db_block]
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  dict lappend buses $base [list $bit $name]
}
proc bus_pins {buses base} {
  if {![dict exists $buses $base]} {
    utl::error FLW 9203 "no port $base"
  }
  set pins {}
  foreach entry [lsort -integer -index 0 [dict get $buses $base]] {
    lappend pins [lindex $entry 1]
  }
  return $pins
}

# Order the south edge west to east in the front-end column's order
# Buses follow the architecture's port table, since the database keeps ports in
# name order. The west half ends with the scan inputs, and clk_core sits at the
# middle.
set west_buses {
  smp_a_data smp_a_valid smp_a_start clk_smp rst_smp_n
  smp_b_data smp_b_valid smp_b_start scan_in scan_en test_mode
}
set east_buses {
  rst_core_n scan_out hclk hresetn
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata
  ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp ahb_irq
  dec_data dec_first dec_last dec_snr dec_valid dec_ready
}
set west_pins {}
foreach base $west_buses {
  lappend west_pins {*}[bus_pins $buses $base]
}
set middle_pin [bus_pins $buses clk_core]
set east_pins {}
foreach base $east_buses {
  lappend east_pins {*}[bus_pins $buses $base]
}
set ordered [concat $west_pins $middle_pin $east_pins]
set all_pins {}
foreach base [dict keys $buses] {
  lappend all_pins {*}[bus_pins $buses $base]
}
if {[llength $ordered] != [llength $all_pins] || [llength [lsort -unique $ordered]] != [llength $all_pins]} {
  utl::error FLW 9201 "pin order covers [llength [lsort -unique $ordered]] of [llength $all_pins] ports"
}

# Spread each half evenly on Metal2 tracks, clear of the corners
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set track 0.48
set corner_clearance 60.0
set middle [expr {$track * round(($die_left + $die_right) / 2.0 / $track)}]
proc spread {pins from to} {
  set positions {}
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$from + ($i + 0.5) * $step}]
  }
  return $positions
}
set positions [concat \
  [spread $west_pins [expr {$die_left + $corner_clearance}] [expr {$middle - 8.0}]] \
  $middle \
  [spread $east_pins [expr {$middle + 8.0}] [expr {$die_right - $corner_clearance}]]]

# Place and fix the pins, then write the order for integration
set order_file [open $::env(RESULTS_DIR)/bdm_pin_order.txt w]
puts $order_file "# index port edge x_um layer"
set index 0
foreach pin $ordered x $positions {
  set x [expr {$track * round($x / $track)}]
  place_pin -pin_name $pin -layer Metal2 -location [list $x $die_bottom] \
    -pin_size {0.20 1.00} -force_to_die_boundary
  puts $order_file [format "%d %s south %.2f Metal2" $index $pin $x]
  incr index
}
close $order_file
utl::info FLW 9202 "Placed $index pins on the south edge, clk_core at x = $middle um"
