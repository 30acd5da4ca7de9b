# Spare cell groups

# Usage, from the project root:
#   FINAL_DB=build/flow/results/ihp-sg13g2/sanetsch/base/6_final.odb \
#     openroad -exit -no_splash scripts/spare_report.tcl
# Spares are the cells named spare_<group>_*. Fails when they make up less
# than 2% of the cell area, or when a flip-flop lies over 150 um from the
# centre of every group.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [file join $project_dir build/flow/results/ihp-sg13g2/sanetsch/base/6_final.odb]
if { [info exists ::env(FINAL_DB)] } {
  set database [file normalize $::env(FINAL_DB)]
}
set min_share 2.0
set max_distance 150.0

proc fail { message } {
  puts "FAIL  $message"
  exit 1
}

# Read the database and the standard cells
if { ![file exists $database] } {
  fail "no database $database"
}
puts "Reading slow-corner Liberty"
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, leaving out fill and decap, and the spares in it
puts "Summing cell areas"
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] == "CORE_SPACER" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^spare_([0-9]+)_} [$inst getName] -> group] } {
    set spare_area [expr { $spare_area + $area }]
    incr spare_cells
    set box [$inst getBBox]
    dict lappend members $group [list \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
}
if { $spare_cells == 0 } {
  fail "no spare cells in $database"
}

# Find the centre of each group
set centres {}
dict for { group points } $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  lappend centres [list $group [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}
puts [format "Spare cells: %d in %d groups, %.0f um2" $spare_cells [llength $centres] $spare_area]

# Measure each flip-flop's distance to the nearest group
puts "Measuring flip-flop distances"
set flops 0
set farthest 0.0
set farthest_flop {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![[$inst getMaster] isCore] || [string match spare_* [$inst getName]] } {
    continue
  }
  incr flops
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set nearest {}
  foreach centre $centres {
    lassign $centre group centre_x centre_y
    set distance [expr { hypot($centre_x - $x, $centre_y - $y) }]
    if { $nearest == {} || $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $nearest > $farthest } {
    set farthest $nearest
    set farthest_flop [$inst getName]
  }
}
if { $flops == 0 } {
  fail "no flip-flops in $database"
}

# Judge both figures
set share [expr { 100.0 * $spare_area / $cell_area }]
set failures 0
set result [expr { $share >= $min_share ? "PASS" : "FAIL" }]
if { $result == "FAIL" } {
  incr failures
}
puts [format "%-5s spare area   %.2f%% of %.0f um2 of cells, at least %.1f%%" $result $share $cell_area $min_share]
set result [expr { $farthest <= $max_distance ? "PASS" : "FAIL" }]
if { $result == "FAIL" } {
  incr failures
}
puts [format "%-5s spare reach  %d flip-flops, farthest %.1f um from a group (%s), at most %.0f um" \
  $result $flops $farthest $farthest_flop $max_distance]
exit [expr { $failures > 0 }]
