# Placed timing at the slow corner

# Usage, from the project root:
#   PLACED_DB=build/flow/results/ihp-sg13g2/sanetsch/base/3_place.odb \
#     openroad -exit -no_splash scripts/placed_timing.tcl
# Reports setup WNS and TNS per clock with placement parasitics, and fails
# when any clock misses by more than 5% of its period.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set placed_db $::env(PLACED_DB)
set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the database and the slow corner views
puts "Reading $placed_db"
read_db $placed_db
read_liberty $pdk_lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk_lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $pdk_lib/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform_dir/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_sdc [file join $project_dir constraints/sanetsch_func.sdc]

# Estimate wires from placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Report each clock
set failures 0
foreach clock {core_clk link_clk pix_clk} {
  set period [get_property [get_clocks $clock] period]
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
      incr failing
    }
    set wns [expr { min($wns, $slack) }]
  }
  set limit [expr { -0.05 * $period }]
  set result [expr { $wns >= $limit ? "PASS" : "FAIL" }]
  if { $result == "FAIL" } {
    incr failures
  }
  puts [format "%-5s %-9s WNS %7.3f ns  TNS %9.3f ns  %5d failing endpoints  (limit %.3f ns)" \
    $result $clock $wns $tns $failing $limit]
}

# Show the worst path of each clock
foreach clock {core_clk link_clk pix_clk} {
  report_checks -path_group $clock -format full -digits 3
}

puts "placed timing: $failures clocks over 5% of their period"
if { $failures > 0 } {
  exit 1
}
