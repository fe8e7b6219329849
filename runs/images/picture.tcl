# Layout pictures of the run records

# Usage: QT_QPA_PLATFORM=offscreen openroad -no_init -exit runs/images/picture.tcl
# with BDM_ODB the routed database and PICTURE the PNG to write

# Save the layout, 2 um to the pixel
read_db $::env(BDM_ODB)
set full [file rootname $::env(PICTURE)]_full.png
save_image -resolution 2 $full

# Shrink it to 800 pixels and 128 colours for the repository
exec convert $full -resize 800x -colors 128 $::env(PICTURE)
file delete $full
puts "picture: $::env(PICTURE) from $::env(BDM_ODB)"
