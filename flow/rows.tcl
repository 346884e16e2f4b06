# Rows around the macros

# Cut the rows back from every macro by its halo, which keeps cells out of it
lassign $::env(MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
