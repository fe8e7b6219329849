# Layout pictures of the run records

# Usage: QT_QPA_PLATFORM=offscreen openroad -no_init -exit runs/images/picture.tcl
# with BDM_ODB the routed database and PICTURE the PNG to write, and
# optionally BDM_HIGHLIGHT a pattern of instance names to mark in red

# Save the die, 2 um to the pixel
read_db $::env(BDM_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set full [file rootname $::env(PICTURE)]_full.png
save_image -resolution 2 -area [list 0 0 $width $height] $full

# Mark the named cells, since the batch viewer can't highlight
set marks {}
if {[info exists ::env(BDM_HIGHLIGHT)]} {
  set size [exec identify -format "%w %h" $full]
  lassign $size pixels_x pixels_y
  foreach inst [$block getInsts] {
    if {![string match $::env(BDM_HIGHLIGHT) [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set px [expr {round($x / double($dbu) / $width * $pixels_x)}]
    set py [expr {round((1.0 - $y / double($dbu) / $height) * $pixels_y)}]
    lappend marks -draw "circle $px,$py [expr {$px + 4}],$py"
  }
  puts "picture: [expr {[llength $marks] / 2}] cells marked"
}

# Shrink it to 800 pixels and 128 colours for the repository
exec convert $full -fill none -stroke red -strokewidth 2 {*}$marks -resize 800x -colors 128 $::env(PICTURE)
file delete $full
puts "picture: $::env(PICTURE) from $::env(BDM_ODB)"
