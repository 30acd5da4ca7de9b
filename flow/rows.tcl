# Row cuts

# Cut the rows under every macro and a margin round it (SANETSCH_MACRO_MARGIN
# in um), then clear a band of the full halo (MACRO_PLACE_HALO) in front of
# the edge that holds the macro's signal pins, where their wires escape.
#
# With the full halo on all four sides (up to r14), the edges without pins
# took rows that the logic needed: 20 um of rows were left between the payload
# FIFO's pins and the lower bank row, none between two banks of a row, and the
# cells crowded there were moved up to 320 um by legalisation after the last
# repair at global route, among them the buffer that drives the FIFO's B_ADDR[5]
# (r09-release: 317 um, 1.06 ns of slew at the pin) and the refinement lanes'
# adder cells in r13 (180 um). An empty margin keeps the old cut.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set margin $halo_x
if { [info exists ::env(SANETSCH_MACRO_MARGIN)] && $::env(SANETSCH_MACRO_MARGIN) ne "" } {
  set margin $::env(SANETSCH_MACRO_MARGIN)
}
cut_rows -halo_width_x $margin -halo_width_y $margin
if { $margin >= $halo_y } {
  return
}

set block [ord::get_db_block]
set halo [ord::microns_to_dbu $halo_y]
set edge [ord::microns_to_dbu $margin]

# Remove the part of every row inside a box, keeping what lies either side
proc cut_rows_in_box { block x0 y0 x1 y1 } {
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    set left [expr { max(0, ($x0 - $origin_x) / $spacing) }]
    set right_start [expr { min($sites, ($x1 - $origin_x + $spacing - 1) / $spacing) }]
    odb::dbRow_destroy $row
    incr removed
    if { $left > 0 } {
      odb::dbRow_create $block ${name}_l $site $origin_x $origin_y $orient $direction $left $spacing
    }
    if { $sites - $right_start > 0 } {
      odb::dbRow_create $block ${name}_r $site [expr { $origin_x + $right_start * $spacing }] $origin_y \
        $orient $direction [expr { $sites - $right_start }] $spacing
    }
  }
  return $removed
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  # The pin edge is the horizontal edge nearer the signal pins' centre
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr { $sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 980 "[$inst getName] has no signal pins."
  }
  set pin_y [expr { $sum / $count }]
  if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
    set y0 [expr { [$box yMin] - $halo }]
    set y1 [$box yMin]
    set side bottom
  } else {
    set y0 [$box yMax]
    set y1 [expr { [$box yMax] + $halo }]
    set side top
  }
  set removed [cut_rows_in_box $block [expr { [$box xMin] - $edge }] $y0 [expr { [$box xMax] + $edge }] $y1]
  utl::info FLW 981 "[$inst getName]: pins on the $side edge, $removed row segments cut in front of them."
}
