# Routing tracks

# Lay the signal layers on the cell grid, 0.48 um across and 0.42 um along the rows
set core [[ord::get_db_block] getCoreArea]
set x_pitch [ord::microns_to_dbu 0.48]
set y_pitch [ord::microns_to_dbu 0.42]
set x_offset [ord::dbu_to_microns [expr { [$core xMin] % $x_pitch }]]
set y_offset [ord::dbu_to_microns [expr { [$core yMin] % $y_pitch }]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}

# Keep the top metals on their technology pitch
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
