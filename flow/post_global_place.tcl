# After global placement

# Release the fences (flow/fences.tcl), so that repair and detailed
# placement treat their cells like any other, and give the synchronizer nets
# back to repair
set block [ord::get_db_block]
foreach name {sanetsch_loop sanetsch_refine} {
  set group [$block findGroup $name]
  if { $group != "NULL" } {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  set region [$block findRegion $name]
  if { $region != "NULL" } {
    odb::dbRegion_destroy $region
  }
}
if { [llength [$block getRegions]] != 0 || [llength [$block getGroups]] != 0 } {
  utl::error FLW 973 "A placement region or group is left after global placement."
}
foreach inst [$block getInsts] {
  if { [string match *sync.stage* [$inst getName]] } {
    set iterm [$inst findITerm Q]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# A buffer for each far cluster of loads on the SRAMs' read data, with
# SANETSCH_READ_CLUSTERS=1 (off by default: see flow/read_clusters.tcl)
if { [info exists ::env(SANETSCH_READ_CLUSTERS)] && $::env(SANETSCH_READ_CLUSTERS) == 1 } {
  source [file join [file dirname [info script]] read_clusters.tcl]
}

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Tie the supply pins of the lockup latches and repair buffers
global_connect
