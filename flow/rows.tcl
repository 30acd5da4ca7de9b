# Row cuts

# Cut the rows under every macro and its halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
