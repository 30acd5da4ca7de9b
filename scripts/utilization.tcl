# Core utilization

# Usage, from the project root:
#   FINAL_DB=build/flow/results/ihp-sg13g2/sanetsch/base/6_final.odb \
#     openroad -exit -no_splash scripts/utilization.tcl
# SCAN_DB names the database of the scan netlist, by default 2_1_floorplan.odb
# beside FINAL_DB. The sizing figure counts that netlist's cells, each flop at
# its scan twin's area, and the macros over the core, and fails above 54%.
# The final figure adds the tree, repair, antenna and spare cells, and leaves
# out fill and decap.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [file join $project_dir build/flow/results/ihp-sg13g2/sanetsch/base/6_final.odb]
if { [info exists ::env(FINAL_DB)] } {
  set database [file normalize $::env(FINAL_DB)]
}
set scan_database [file join [file dirname $database] 2_1_floorplan.odb]
if { [info exists ::env(SCAN_DB)] } {
  set scan_database [file normalize $::env(SCAN_DB)]
}
set max_utilization 54.0

proc fail { message } {
  puts "FAIL  $message"
  exit 1
}

# Sum a block's areas by kind, in um2
proc block_areas { block } {
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create cells 0.0 scan 0.0 spares 0.0 diodes 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      dict set areas macros [expr { [dict get $areas macros] + $area }]
      continue
    }
    if { ![$master isCore] || [$master getType] == "CORE_SPACER" } {
      continue
    }
    dict set areas cells [expr { [dict get $areas cells] + $area }]
    if { [string match spare_* [$inst getName]] } {
      dict set areas spares [expr { [dict get $areas spares] + $area }]
    }
    if { [$master getType] == "CORE_ANTENNACELL" } {
      dict set areas diodes [expr { [dict get $areas diodes] + $area }]
    }
    set twin [[$block getDataBase] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if { [string match sg13g2_df* [$master getName]] && $twin != "NULL" } {
      set area [expr { double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
    }
    dict set areas scan [expr { [dict get $areas scan] + $area }]
  }
  return $areas
}

# Read both databases
foreach file [list $database $scan_database] {
  if { ![file exists $file] } {
    fail "no database $file"
  }
}
puts "Reading $scan_database"
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_database
set scan_block [[$scan_db getChip] getBlock]
puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Measure the core
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set scan_core [$scan_block getCoreArea]
if { [$scan_core dx] != [$core dx] || [$scan_core dy] != [$core dy] } {
  fail "the two databases have different cores"
}
puts [format "Core %.1f x %.1f um, %.0f um2" \
  [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] $core_area]

# Figure the scan netlist's utilization
puts "Summing the scan netlist"
set scan [block_areas $scan_block]
set scan_utilization [expr { 100.0 * ([dict get $scan scan] + [dict get $scan macros]) / $core_area }]
puts [format "Scan netlist: cells %.0f um2 (%.0f with every flop at its scan twin), macros %.0f um2" \
  [dict get $scan cells] [dict get $scan scan] [dict get $scan macros]]

# Figure the final utilization
puts "Summing the final cells"
set final [block_areas $block]
set final_utilization [expr { 100.0 * ([dict get $final cells] + [dict get $final macros]) / $core_area }]
set added [expr { [dict get $final cells] - [dict get $scan scan] }]
puts [format "Final: cells %.0f um2 (spares %.0f, antenna diodes %.0f, %+.0f over the scan netlist), macros %.0f um2" \
  [dict get $final cells] [dict get $final spares] [dict get $final diodes] $added [dict get $final macros]]

# Judge the sizing figure to a tenth of a percent and report the final one
set result [expr { round(10.0 * $scan_utilization) <= round(10.0 * $max_utilization) ? "PASS" : "FAIL" }]
puts [format "%-5s utilization  scan netlist %.1f%% of the core, at most %.1f%%" $result $scan_utilization $max_utilization]
puts [format "INFO  utilization  final %.1f%% with tree, repair, antenna and spare cells" $final_utilization]
exit [expr { $result != "PASS" }]
