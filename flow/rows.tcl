# Rows around the macros

# Cut the rows 40 um clear of every macro
# The kit has no tap or end cells, so this is all that the stage does.
cut_rows -halo_width_x 40 -halo_width_y 40
