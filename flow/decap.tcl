# Decoupling capacitors

set block [ord::get_db_block]

# Cover 70% of the free row space with decap, above the 60% that the plan
# asks. The rest stays open in even steps, because antenna repair after
# detailed routing and later ECOs need free sites near every gate.
set decap_share 0.70

proc um2 { dbu2 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double($dbu2) / $dbu / $dbu }]
}

# Measure the row space and the cells in it
proc row_space { } {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set site [$row getSite]
    set area [expr { $area + [um2 [expr { [$row getSiteCount] * [$site getWidth] * [$site getHeight] }]] }]
  }
  return $area
}
proc cell_area { kind } {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] } {
      continue
    }
    set spacer [expr { [$master getType] == "CORE_SPACER" }]
    set decap [string match sg13g2_decap_* [$master getName]]
    if { ($kind == "cells" && !$spacer) || ($kind == "decap" && $decap) } {
      set area [expr { $area + [um2 [expr { [$master getWidth] * [$master getHeight] }]] }]
    }
  }
  return $area
}
set row_area [row_space]
set used_area [cell_area cells]
set free_area [expr { $row_area - $used_area }]
puts [format "Decap: %.0f um2 of rows, %.0f um2 of cells, %.0f um2 free" $row_area $used_area $free_area]

# Fill every gap with the largest decaps that fit
# The placer fills a gap from the largest cell down and stops on a remainder
# that no decap fits, so single-site fill closes each gap and is taken out
# again at once. The flow's own fill step fills those sites after routing.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] == "CORE_SPACER" && [regexp {^sg13g2_(decap_[0-9]+|fill_1)$} [$master getName]] } {
      lappend spacers [list [$master getWidth] [$master getName]]
    }
  }
}
set spacer_names {}
foreach spacer [lsort -integer -decreasing -index 0 $spacers] {
  lappend spacer_names [lindex $spacer 1]
}
filler_placement -prefix DECAP_ $spacer_names
foreach inst [$block getInsts] {
  if { [string match DECAP_* [$inst getName]] && ![string match sg13g2_decap_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}

# Take out decaps evenly along the rows until the share is met
set placed {}
foreach inst [$block getInsts] {
  if { [string match DECAP_* [$inst getName]] } {
    lassign [$inst getLocation] x y
    lappend placed [list $y $x $inst]
  }
}
set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
set decap_area [cell_area decap]
set surplus [expr { $decap_area - $decap_share * $free_area }]
set step [expr { $surplus > 0 ? $surplus / $decap_area : 0.0 }]
set debt 0.0
set removed 0
foreach item $placed {
  set inst [lindex $item 2]
  set master [$inst getMaster]
  set area [um2 [expr { [$master getWidth] * [$master getHeight] }]]
  set debt [expr { $debt + $step * $area }]
  if { $debt >= $area } {
    set debt [expr { $debt - $area }]
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Tie the supplies and report the cover
global_connect
set decap_area [cell_area decap]
puts [format "Decap: %d cells placed, %d taken out, %.0f um2, %.1f%% of the free row space" \
  [expr { [llength $placed] - $removed }] $removed $decap_area [expr { 100.0 * $decap_area / $free_area }]]
