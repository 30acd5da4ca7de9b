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

# Repair against ratios 30% below the limits, because the detailed routes
# differ from the global ones, and each repair after detailed routing costs
# another routing pass
repair_antennas $diode -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# Count what is left on the global routes
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "Antennas after global routing: $violations nets over the limits"
