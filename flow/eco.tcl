# Routed repair (ECO) on the flow's finished database
#
# Usage, from the project root (make eco sets these):
#   ECO_IN=build/flow/results/ihp-sg13g2/sanetsch/base \
#   ECO_OUT=build/flow/results/ihp-sg13g2/sanetsch/eco \
#   ECO_SPEF=build/eco_parasitics/parasitics \
#     openroad -exit -threads 12 flow/eco.tcl
#
# The flow repairs timing and slew on estimated wires. In r04-route the
# extracted routes of some long nets, detoured around the macros, carried up
# to six times the estimated capacitance, which cost 0.7 ns of setup slack
# and left 169 slew pins over their limits. This stage reads the finished
# database with sign-off's extracted parasitics of both corners, repairs
# slew, capacitance and fanout, then setup and hold, moves only the new and
# resized cells, reroutes the nets whose pins changed, repairs antennas
# again, fills the rows and writes 6_1_fill.odb of the eco variant, from
# which the flow's final report and GDS stages run as usual.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set spef_dir $::env(ECO_SPEF)
set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set view_dir [file join $project_dir build/views]

# Read the views of the slow and fast corners, as the flow does
define_corners slow fast
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
foreach { corner files } $corner_files {
  lassign $files stdcell io sram
  read_liberty -corner $corner $pdk_lib/sg13g2_stdcell/lib/$stdcell.lib
  read_liberty -corner $corner $pdk_lib/sg13g2_io/lib/$io.lib
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner $corner $pdk_lib/sg13g2_sram/lib/${macro}_$sram.lib
  }
  read_liberty -corner $corner $view_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram.lib
}

read_db [file join $eco_in 6_final.odb]
set block [ord::get_db_block]

# Functional constraints after the tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints/sanetsch_func.sdc]
set_propagated_clock [all_clocks]
# With both corners in one session the forwarded pix_clk mixes their
# latencies (see the post-tree stage); sign-off judges the pixel outputs.
set_false_path -to [get_ports {pix_valid pix_sot pix_data[*]}]
set_dont_use sg13g2_IOPad*

# Wire estimates for the nets that repair creates, extraction for the rest
source $platform_dir/setRC.tcl
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join $project_dir flow/fastroute.tcl]
read_spef -corner slow [file join $spef_dir slow_1p08V_125C.spef]
read_spef -corner fast [file join $spef_dir fast_1p32V_m40C.spef]

# Keep repair off the nets between the pads and the bond pads
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
    $net setDoNotTouch 1
  }
}

proc eco_report { label } {
  puts "ECO $label: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
 [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
  puts "ECO $label: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] pins over their limits"
  report_tns
}
eco_report before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 8 -format end

# Note each cell's master and place, to find what repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take the fill cells out, so that new and resized cells find room; the
# decap cells stay
set fill_cells 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr fill_cells
  }
}
puts "ECO: $fill_cells fill cells taken out"

# Repair slew, capacitance and fanout, then setup, then hold
# The Liberty limit of 2.5 ns lets weak cells drive long or wide nets slowly:
# on base of r05-freeze, 96 nets on paths within 0.2 ns of failing had an
# edge slower than 0.6 ns, up to 2.9 ns. Repair here holds every net to
# 0.8 ns; sign-off keeps to the Liberty limits.
set_max_transition 0.8 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Legalize only the new and resized cells, and the decap cells, which have
# no signal wires and make room for them
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
    continue
  }
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "PLACED" } {
    lassign [dict get $before $name] master location
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the new, resized and moved cells
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
      continue
    }
  }
  incr changed_cells
}
puts "ECO: $changed_cells new, resized or moved cells"

# Route the whole chip again on the repaired placement
# Rerouting only the nets with changed pins stopped with DRT-1231 (a pin
# without an access point) on cells beside new ones, whose pins other wires
# now covered; with every signal wire taken off, the router finds access to
# all pins. The trunk's non-default rule stays on its nets.
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: wires of $rerouted nets taken off"
global_connect
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

# Repair antennas on the global routes with the flow's margin, before
# detailed routing, as after the flow's global routing
set diode {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] == "CORE_ANTENNACELL" } {
      set diode [$master getName]
    }
  }
}
repair_antennas $diode -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# Detailed routing as the flow runs it, then antenna repair until clean
set route_args [list -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 2 } {
  repair_antennas $diode
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(ECO_REPORTS)/drt_antennas.log

# Fill the rows again and give new nets names apart from cells
source [file join $project_dir flow/unique_names.tcl]
filler_placement {sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Judge the result on estimates for the new nets (sign-off extracts it all)
eco_report after
write_db [file join $eco_out 6_1_fill.odb]
