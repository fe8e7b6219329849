# Spare cell locations

set odb_file $::env(BDM_ODB)
set csv_file $::env(BDM_SPARE_CSV)
if {![file readable $odb_file]} {
  puts "spare_locations: FAIL no database $odb_file"
  exit 1
}
puts "spare_locations: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect each group's cells and the centres of their boxes
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+_\d+)$} [$inst getName] -> group cell]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend groups $group [list $cell $x $y]
}
if {[dict size $groups] == 0} {
  puts "spare_locations: FAIL no spare cells in $odb_file"
  exit 1
}

# Write one line per group at the mean of its cell centres
file mkdir [file dirname $csv_file]
set handle [open $csv_file w]
puts $handle "group,x_um,y_um,cells"
set cell_count 0
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set x [expr {$x + [lindex $cell 1] / [llength $cells]}]
    set y [expr {$y + [lindex $cell 2] / [llength $cells]}]
  }
  puts $handle [format "%s,%.2f,%.2f,%s" $group $x $y [join [lsort -dictionary [lmap cell $cells {lindex $cell 0}]] " "]]
  incr cell_count [llength $cells]
}
close $handle
puts "spare_locations: wrote $csv_file, [dict size $groups] groups, $cell_count cells"
