# Macro placement

set halo 40
# The payload FIFO's read and address logic lies between its pin edge and
# the lower bank row, whose pinless edge faces it. At 100 um, the two 40 um
# halos left four rows there (20 um), which placement filled, and the
# legalisation after the last repair at global route moved cells up to
# 322 um out of them (r30-release: refinement unit shift registers into
# bank_din -2.828 ns at sign-off). 140 um leaves 15 rows (60 um) and still
# 160 um of south band below the FIFO.
set pin_clearance 140
set channel 150
set south_band_min 120

# Leave 250 tracks of Metal2 and Metal4 between banks for the north-south crossings
set bank_gap 60

# Find the macros of each kind, in index order
set block [ord::get_db_block]
proc find_macros { pattern count } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  if { [llength $names] != $count } {
    utl::error FLW 911 "Expected $count macros matching $pattern, found [llength $names]."
  }
  return [lsort -dictionary $names]
}
set banks [find_macros *coef_bank* 6]
set transposes [find_macros *transpose* 2]
set commit_buffers [find_macros *commit_buffer* 2]
set payload [find_macros *payload_fifo* 1]

# Read the macro sizes and the core
proc macro_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $transposes 0]] transpose_width transpose_height
lassign [macro_size [lindex $commit_buffers 0]] commit_width commit_height
lassign [macro_size $payload] payload_width payload_height
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Stack the commit buffers in the northeast, facing their channel
set commit_x [expr { $core_x + $core_width - $halo - $commit_width }]
set commit_top_y [expr { $core_y + $core_height - $halo - $commit_height }]
set commit_bottom_y [expr { $commit_top_y - $channel - $commit_height }]
place_macro -macro_name [lindex $commit_buffers 1] -location [list $commit_x $commit_top_y] -orientation R0
place_macro -macro_name [lindex $commit_buffers 0] -location [list $commit_x $commit_bottom_y] -orientation MX

# Stack the transpose buffers in the northwest, on the commit channel
set transpose_x [expr { $core_x + $halo }]
set transpose_top_y $commit_top_y
set transpose_bottom_y [expr { $commit_top_y - $channel - $transpose_height }]
place_macro -macro_name [lindex $transposes 0] -location [list $transpose_x $transpose_top_y] -orientation R0
place_macro -macro_name [lindex $transposes 1] -location [list $transpose_x $transpose_bottom_y] -orientation MX

# Place the even-row banks facing down and the odd-row banks facing up
# across the refinement channel
set row_width [expr { 3 * $bank_width + 2 * $bank_gap }]
set bank_x [expr { $core_x + ($core_width - $row_width) / 2 }]
set upper_bank_y [expr { $commit_bottom_y - $halo - $bank_height }]
set lower_bank_y [expr { $upper_bank_y - $channel - $bank_height }]
foreach column {0 1 2} {
  set x [expr { $bank_x + $column * ($bank_width + $bank_gap) }]
  place_macro -macro_name [lindex $banks [expr { 2 * $column }]] -location [list $x $upper_bank_y] -orientation R0
  place_macro -macro_name [lindex $banks [expr { 2 * $column + 1 }]] -location [list $x $lower_bank_y] -orientation MX
}

# Place the payload FIFO by the west pads, facing up to the odd-row banks
set payload_x [expr { $core_x + $halo }]
set payload_y [expr { $lower_bank_y - $pin_clearance - $payload_height }]
if { $payload_y - $core_y < $south_band_min } {
  utl::error FLW 912 "The macro stack leaves [expr { $payload_y - $core_y }] um for the south logic."
}
place_macro -macro_name $payload -location [list $payload_x $payload_y] -orientation MX

# Fix the macros in place
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
