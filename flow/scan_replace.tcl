# Scan flip-flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable behind its input pad
set scan_en_net NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if { [[$pad getMaster] isPad] } {
    set scan_en_net [[$pad findITerm p2c] getNet]
  }
}
if { $scan_en_net == "NULL" } {
  utl::error FLW 951 "No net behind the scan_en pad."
}

# Swap every flip-flop for its scan twin under the same name
# This runs by odb ahead of the power grid, because OpenROAD's scan_replace
# crashes on IHP once the grid exists. SCD stays open for the stitching after
# global placement, and a flip-flop without a reset keeps its tie cell on
# RESET_B.
set swapped 0
set tied_resets 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_dfrbpq?_[12]$} $master_name] } {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_en_net

  set reset_net [[$scan_inst findITerm RESET_B] getNet]
  if { $reset_net == "NULL" } {
    utl::error FLW 952 "$name has no reset connection."
  }
  set reset_driver [$reset_net getFirstOutput]
  if { $reset_driver != "NULL" && [[[$reset_driver getInst] getMaster] getName] == "sg13g2_tiehi" } {
    incr tied_resets
  }

  if { [$inst isPlaced] } {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "Scan replace: $swapped flip-flops swapped, $tied_resets with a tied reset,\
  enable on net [$scan_en_net getName]"
