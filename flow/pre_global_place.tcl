# Before global placement

# Keep timing-driven placement's repair off the synchronizer nets between
# first and second stages, so that each first stage still drives its second
# stage directly when post_global_place.tcl stitches the scan chains: a
# buffer there stopped the stitch in a fence trial, and without fences in
# r16 (timing-driven placement buffered the payload FIFO's write-pointer
# synchronizer, [ERROR FLW-0964] No second stage behind
# u_core.u_payload_fifo.u_write_pointer_sync.stage[2]). post_global_place.tcl
# lets repair have them again.
set block [ord::get_db_block]
set sync_nets {}
foreach inst [$block getInsts] {
  if { [string match *sync.stage* [$inst getName]] } {
    set iterm [$inst findITerm Q]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend sync_nets [$iterm getNet]
    }
  }
}
if { [llength $sync_nets] == 0 } {
  utl::error FLW 974 "No synchronizer stage found."
}
foreach net $sync_nets {
  $net setDoNotTouch 1
}
utl::info FLW 975 "[llength $sync_nets] synchronizer nets kept from repair in global placement."

# Placement fences, only with SANETSCH_FENCES=1 (flow/fences.tcl)
if { [info exists ::env(SANETSCH_FENCES)] && $::env(SANETSCH_FENCES) == 1 } {
  source [file join [file dirname [info script]] fences.tcl]
}

# An antenna diode in front of each SRAM input (flow/macro_diodes.tcl)
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes::insert
