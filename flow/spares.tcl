# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]

# Size the groups at 2.5% of the placed cell area. The tree, timing repair
# and antenna diodes that come later add up to a fifth to the cell area, and
# the groups must still make up 2% of it on the routed chip.
set spare_share 0.025
set flop_reach 150.0
set reach_margin 15.0
set logic_cells {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_mux2_1}
set flop_cell sg13g2_sdfrbpq_1
set tie_fanout 8

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Return the point of any row nearest to a point, with room for a group
proc row_point { x y room } {
  set best {}
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box dx] < $room } {
      continue
    }
    set row_x [expr { max([$box xMin], min($x, [$box xMax] - $room)) }]
    set distance [expr { hypot($row_x - $x, [$box yMin] - $y) }]
    if { $best == {} || $distance < $best_distance } {
      set best [list $row_x [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

# Return the index and distance of the point nearest to a flop
proc nearest_point { x y points } {
  set best -1
  set best_distance 0
  set index 0
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr { hypot($point_x - $x, $point_y - $y) }]
    if { $best < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Sum the placed cell area and find the flops
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] && [$master getType] != "CORE_SPACER" } {
    set cell_area [expr { $cell_area + [master_area $master] }]
  }
}
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isCore] } {
    lappend flops [concat [centre [$inst getBBox]] [$iterm getNet]]
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 981 "No flip-flops found for the spare groups to serve."
}

# Lay a square grid whose cells reach no further than the margin allows
set core [$block getCoreArea]
set reach [ord::microns_to_dbu [expr { $flop_reach - $reach_margin }]]
set pitch [expr { $reach * sqrt(2.0) }]
set columns [expr { int(ceil([$core dx] / $pitch)) }]
set lines [expr { int(ceil([$core dy] / $pitch)) }]
set grid {}
for { set column 0 } { $column < $columns } { incr column } {
  for { set line 0 } { $line < $lines } { incr line } {
    lappend grid [list \
      [expr { int([$core xMin] + ($column + 0.5) * [$core dx] / $columns) }] \
      [expr { int([$core yMin] + ($line + 0.5) * [$core dy] / $lines) }]]
  }
}

# Keep the grid points that are nearest to some flop, moved onto a row
# Points over a macro serve only the flops along its edge, so they move to
# the row nearest to them.
set used {}
foreach flop $flops {
  lassign $flop x y
  dict set used [lindex [nearest_point $x $y $grid] 0] 1
}
set room [ord::microns_to_dbu 20]
set points {}
foreach index [lsort -integer [dict keys $used]] {
  lappend points [row_point {*}[lindex $grid $index] $room]
}

# Add a group at the worst-served flop until every flop is within reach
while { 1 } {
  set worst {}
  set worst_distance 0
  foreach flop $flops {
    lassign $flop x y
    set distance [lindex [nearest_point $x $y $points] 1]
    if { $distance > $worst_distance } {
      set worst $flop
      set worst_distance $distance
    }
  }
  if { $worst_distance <= $reach } {
    break
  }
  lappend points [row_point [lindex $worst 0] [lindex $worst 1] $room]
}
puts [format "Spare groups: %d on a %d x %d grid of %.0f um for %d flops" \
  [llength $points] $columns $lines [um $pitch] [llength $flops]]

# Fill each group with the logic mix until it holds its share of the area
set group_area [expr { $spare_share * $cell_area / [llength $points] }]
set flop_master [$db findMaster $flop_cell]
foreach pin [get_lib_pins */$flop_cell/*] {
  if { [get_property $pin is_register_clock] } {
    set flop_clock [get_name $pin]
  }
}
set tie_master [$db findMaster sg13g2_tielo]
set group_cells {}
set logic_inputs 0
set area [expr { [master_area $flop_master] + [master_area $tie_master] }]
while { $area < $group_area } {
  set master [$db findMaster [lindex $logic_cells [expr { [llength $group_cells] % [llength $logic_cells] }]]]
  lappend group_cells $master
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
      incr logic_inputs
    }
  }
  set ties [expr { 1 + ($logic_inputs + $tie_fanout - 1) / $tie_fanout }]
  set area [master_area $flop_master]
  foreach cell $group_cells {
    set area [expr { $area + [master_area $cell] }]
  }
  set area [expr { $area + $ties * [master_area $tie_master] }]
}

# Tie a cell's open inputs low, with at most tie_fanout loads on a tie cell
proc tie_inputs { group inst tie_state } {
  upvar $tie_state state
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT" || [$iterm getNet] != "NULL" } {
      continue
    }
    if { $state(net) == {} || $state(loads) >= $::spare_tie_fanout } {
      set tie [odb::dbInst_create [ord::get_db_block] $::spare_tie_master "spare_${group}_tie_$state(count)"]
      set state(net) [odb::dbNet_create [ord::get_db_block] "spare_${group}_low_$state(count)"]
      [$tie findITerm L_LO] connect $state(net)
      lappend state(cells) $tie
      lappend state(nets) $state(net)
      set state(loads) 0
      incr state(count)
    }
    $iterm connect $state(net)
    incr state(loads)
  }
}

set ::spare_tie_master $tie_master
set ::spare_tie_fanout $tie_fanout
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares 0
set group 0
set keep {}
foreach point $points {
  lassign $point x y
  set state(count) 0

  # Create the logic spares on ties of their own
  set state(net) {}
  set state(cells) {}
  set state(nets) {}
  set kind_count [dict create]
  foreach master $group_cells {
    set kind [regsub {^sg13g2_} [$master getName] {}]
    dict incr kind_count $kind
    set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_[expr { [dict get $kind_count $kind] - 1 }]"]
    tie_inputs $group $inst state
    lappend state(cells) $inst
  }
  lappend keep {*}$state(cells) {*}$state(nets)

  # Create the flop on a tie of its own, held in reset, and clock it from
  # the nearest flop's clock net, so that no register is left unclocked
  set state(net) {}
  set inst [odb::dbInst_create $block $flop_master "spare_${group}_flop"]
  lassign [nearest_point $x $y $flops] nearest
  [$inst findITerm $flop_clock] connect [lindex $flops $nearest 2]
  tie_inputs $group $inst state
  lappend state(cells) $inst

  # Stack the group in three rows from its point and let legalization spread it
  set width 0
  foreach inst $state(cells) {
    set width [expr { $width + [[$inst getMaster] getWidth] }]
  }
  set row_width [expr { $width / 3 + [$flop_master getWidth] }]
  set offset 0
  set line 0
  foreach inst $state(cells) {
    set cell_width [[$inst getMaster] getWidth]
    if { $offset > 0 && $offset + $cell_width > $row_width } {
      set offset 0
      incr line
    }
    $inst setLocation [expr { $x + $offset }] [expr { $y + $line * $row_height }]
    $inst setPlacementStatus PLACED
    set offset [expr { $offset + $cell_width }]
    incr spares
  }
  incr group
}

# Legalize the groups among the placed cells and tie their supplies
# Only then are the logic spares and their ties kept from the resizer with
# dont_touch, since a dont_touch cell takes no connection. The flops and
# their ties stay free, because the tree builder stops on a dont_touch flop.
detailed_placement
check_placement -verbose
global_connect
foreach object $keep {
  $object setDoNotTouch 1
}

# Report the spare area and the reach of the groups as legalized
set spare_area 0.0
set centres [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([0-9]+)_} [$inst getName] -> index] } {
    set spare_area [expr { $spare_area + [master_area [$inst getMaster]] }]
    dict lappend centres $index [centre [$inst getBBox]]
  }
}
set group_points {}
dict for { index members } $centres {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr { $sum_x + [lindex $member 0] }]
    set sum_y [expr { $sum_y + [lindex $member 1] }]
  }
  lappend group_points [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
}
set farthest 0.0
foreach flop $flops {
  lassign $flop x y
  set farthest [expr { max($farthest, [lindex [nearest_point $x $y $group_points] 1]) }]
}
puts [format "Spare cells: %d in %d groups, %.0f um2, %.2f%% of %.0f um2 of cells; farthest flop %.1f um from a group" \
  $spares $group $spare_area [expr { 100.0 * $spare_area / ($cell_area + $spare_area) }] \
  [expr { $cell_area + $spare_area }] [um $farthest]]
