# Power grid

# Connect cell and SRAM supplies, and the pad rails named by the pad ring
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Build the core ring on the top metals and join it to the pad ring's rails,
# which are one net by abutment and fed by the six VDD and six VSS pads.
# The two 10 um rings stand 5 um apart: TopMetal2 lines wider than 5 um
# that run side by side for more than 50 um need 5 um of space (the kit's
# rule TM2.bR), and the ring's sides run the width of the core.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
  -core_offsets {4.5} -connect_to_pads

# Add the row rails and the top straps, TopMetal1 vertical and TopMetal2 horizontal
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -pitch {7.56} -offset {0} \
  -followpins -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {5.0} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# Cross each SRAM's Metal4 supply pins with Metal5 straps and join them to
# TopMetal1. A 1.5 um strap every 12 um leaves about 80% of the Metal5 tracks
# free, and the 24 um pitch of each net puts a VDD strap across the short VDD!
# pins at the SRAM's pin edge in either orientation.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells [lsort -unique $srams] \
  -grid_over_boundary -halo {2.0 2.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {1.5} -pitch {24.0} -offset {6.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
