# Decap cover

# Usage, from the project root:
#   FINAL_DB=build/flow/results/ihp-sg13g2/sanetsch/base/6_final.odb \
#     openroad -exit -no_splash scripts/decap_report.tcl
# Fails when the decap cells cover less than 60% of the row space that the
# logic and spare cells leave free.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [file join $project_dir build/flow/results/ihp-sg13g2/sanetsch/base/6_final.odb]
if { [info exists ::env(FINAL_DB)] } {
  set database [file normalize $::env(FINAL_DB)]
}
set min_cover 60.0

proc fail { message } {
  puts "FAIL  $message"
  exit 1
}

# Read the database
if { ![file exists $database] } {
  fail "no database $database"
}
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the row space
puts "Summing the rows"
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr { $row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight] / $dbu / $dbu }]
}
if { $row_area == 0.0 } {
  fail "no rows in $database"
}

# Sum the cells in the rows: decap, fill, and the logic and spares
puts "Summing the cells"
set decap_area 0.0
set fill_area 0.0
set logic_area 0.0
set decap_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match sg13g2_decap_* [$master getName]] } {
    set decap_area [expr { $decap_area + $area }]
    incr decap_cells
  } elseif { [$master getType] == "CORE_SPACER" } {
    set fill_area [expr { $fill_area + $area }]
  } else {
    set logic_area [expr { $logic_area + $area }]
  }
}
set free_area [expr { $row_area - $logic_area }]
puts [format "Rows %.0f um2, logic and spares %.0f um2, free %.0f um2" $row_area $logic_area $free_area]
puts [format "Decap %d cells, %.0f um2; fill %.0f um2; empty %.0f um2" \
  $decap_cells $decap_area $fill_area [expr { $free_area - $decap_area - $fill_area }]]

# Judge the cover
set cover [expr { $free_area > 0 ? 100.0 * $decap_area / $free_area : 0.0 }]
set result [expr { $cover >= $min_cover ? "PASS" : "FAIL" }]
puts [format "%-5s decap cover  %.1f%% of the free row space, at least %.0f%%" $result $cover $min_cover]
exit [expr { $result != "PASS" }]
