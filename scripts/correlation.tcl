# Parasitic correlation at the slow corner

# Run from the project root, once on the routed database with sign-off's
# extraction and once on the global-routed database with the flow's
# estimates, for example:
#   CORR_DB=.../6_final.odb CORR_SPEF=.../slow_1p08V_125C.spef CORR_OUT=a.tsv openroad -exit scripts/correlation.tcl
#   CORR_DB=.../5_1_grt.odb CORR_RC=flow/layer_rc.tcl CORR_LIST=a.tsv CORR_OUT=b.tsv openroad -exit scripts/correlation.tcl
# The first run picks the 20 worst core setup endpoints and the 20 largest
# signal nets; a run given CORR_LIST reports the same objects.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the slow corner views and the database
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk_lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $pdk_lib/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $project_dir/build/views/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
puts "correlation: reading $::env(CORR_DB)"
read_db $::env(CORR_DB)

# Time the functional mode with propagated clocks, as sign-off does
if {[info exists ::env(SANETSCH_FLOW_SCAN)]} { unset ::env(SANETSCH_FLOW_SCAN) }
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sanetsch_func.sdc
set_propagated_clock [all_clocks]

# Annotate the extraction or estimate from the global routes
if {[info exists ::env(CORR_SPEF)]} {
  puts "correlation: reading $::env(CORR_SPEF)"
  read_spef $::env(CORR_SPEF)
  set source extracted
} else {
  source $::env(CORR_RC)
  puts "correlation: estimating from global routes with $::env(CORR_RC)"
  estimate_parasitics -global_routing
  set source estimated
}

# Total capacitance of a net in fF
proc net_capacitance {name} {
  set net [sta::find_net $name]
  return [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]
}

# Pick the objects
if {[info exists ::env(CORR_LIST)]} {
  set endpoints {}
  set nets {}
  set list_file [open $::env(CORR_LIST)]
  foreach line [split [read $list_file] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "endpoint"} { lappend endpoints $name }
    if {$kind eq "net"} { lappend nets $name }
  }
  close $list_file
} else {
  set endpoints {}
  foreach path [find_timing_paths -path_group core_clk -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set sizes {}
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[regexp {clk|clock|VDD|VSS|iovdd|iovss} $name]} continue
    set db_net [[ord::get_db_block] findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} continue
    lappend sizes [list $name [net_capacitance $name]]
  }
  set nets {}
  foreach entry [lrange [lsort -real -decreasing -index 1 $sizes] 0 19] { lappend nets [lindex $entry 0] }
}

# Write every signal net's capacitance when asked, for the overall ratio
if {[info exists ::env(CORR_ALL)]} {
  set all_file [open $::env(CORR_ALL) w]
  foreach net [get_nets *] {
    set name [get_full_name $net]
    set db_net [[ord::get_db_block] findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} continue
    puts $all_file [format "%s\t%.2f" $name [net_capacitance $name]]
  }
  close $all_file
}

# Report them
set out [open $::env(CORR_OUT) w]
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    puts $out "endpoint\t$name\tmissing"
    continue
  }
  set path [find_timing_paths -to $pin -path_delay max]
  puts $out [format "endpoint\t%s\t%.3f" $name [get_property $path slack]]
}
foreach name $nets {
  if {[get_nets -quiet $name] eq ""} {
    puts $out "net\t$name\tmissing"
    continue
  }
  puts $out [format "net\t%s\t%.2f" $name [expr {[net_capacitance $name]}]]
}
close $out

report_worst_slack -max -digits 3
report_tns -digits 3
puts "correlation: $source figures written to $::env(CORR_OUT)"
