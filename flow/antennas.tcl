# Antenna repair after global routing

# Find the diode by its cell class
set diode {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] == "CORE_ANTENNACELL" } {
      set diode [$master getName]
    }
  }
}
if { $diode == {} } {
  utl::error FLW 985 "No antenna diode cell in the libraries."
}

# Repair slew and capacitance once more on the global routes
# The flow's last repair at global route is followed by legalisation, which
# moved drivers up to 300 um in crowded rows (r14-fence: the buffer driving
# the payload FIFO's A_BIST_DIN[16] and [17] went from beside the FIFO to the
# bank channel, and left them at 1.6 ns of slew after routing). With
# SANETSCH_GRT_REDESIGN=1 the nets are repaired again where their cells now
# stand, then legalised and routed incrementally.
if { [info exists ::env(SANETSCH_GRT_REDESIGN)] && $::env(SANETSCH_GRT_REDESIGN) == 1 } {
  estimate_parasitics -global_routing
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Join the SRAM input diodes to their pins' nets again where repair put a
# buffer between them (flow/macro_diodes.tcl)
source [file join [file dirname [info script]] macro_diodes.tcl]
global_route -start_incremental
macro_diodes::rejoin
global_route -end_incremental

# Repair against ratios 30% below the limits, because the detailed routes
# differ from the global ones, and each repair after detailed routing costs
# another routing pass
repair_antennas $diode -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# Count what is left on the global routes
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "Antennas after global routing: $violations nets over the limits"
