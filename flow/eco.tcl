# Routed repair (ECO) on the flow's finished database
#
# Usage, from the project root (flow/eco.sh sets these):
#   ECO_IN=build/flow/results/ihp-sg13g2/sanetsch/base \
#   ECO_OUT=build/flow/results/ihp-sg13g2/sanetsch/eco \
#   ECO_SPEF=build/eco_parasitics_eco/parasitics ECO_REPORTS=... \
#     openroad -exit -threads 8 flow/eco.tcl
#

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
  read_liberty -corner $corner $platform_dir/lib/$stdcell.lib
  read_liberty -corner $corner $pdk_lib/sg13g2_io/lib/$io.lib
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner $corner $pdk_lib/sg13g2_sram/lib/${macro}_$sram.lib
  }
  read_liberty -corner $corner $view_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram.lib
}

read_db [file join $eco_in 6_final.odb]
set block [ord::get_db_block]

# Sign-off's functional constraints
# Repair works on sign-off's view, with scan_en held low and the Liberty
# limits, so that it changes only what sign-off fails. In the flow's view
# (scan_en free, 1.0 ns transition, fanout of 8) the first trial on
# r08-base repaired about 200 nets that sign-off passes, and moved their
# cells. The pixel outputs are judged by sign-off one corner at a time,
# since with both corners in one session the forwarded pix_clk mixes their
# latencies (see the post-tree stage).
unset -nocomplain ::env(SANETSCH_FLOW_SCAN)
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints/sanetsch_func.sdc]
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {pix_valid pix_sot pix_data[*]}]
set_dont_use sg13g2_IOPad*

# Route globally for the estimates of new and changed nets
# Repair times a net that it creates or changes on the incremental global
# route of that net, with the fitted per-corner layer values; every other
# net keeps sign-off's extraction of its corner, read over the estimates.
source [file join $project_dir flow/layer_rc.tcl]
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join $project_dir flow/fastroute.tcl]
# Take the fill cells out before the estimates, so that new and resized
# cells find room; the decap cells stay
set fill_cells 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr fill_cells
  }
}
puts "ECO: $fill_cells fill cells taken out"

global_route -congestion_iterations 30
estimate_parasitics -global_routing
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
report_check_types -max_slew -max_capacitance -violators

# Note each cell's master and place, to find what repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Nets of the cells that repair added, resized or moved
proc changed_nets { before } {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location
      if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Legalize only the new and resized cells beside where repair put them
# The rows are full, with decap in 70% of the free space, and in the first
# trial on r07-release the legalizer moved resized cells up to 270 um, so
# that their nets missed at sign-off. Decap cells within 10 um of a new or
# resized cell are taken out first, so that it finds room where it stands,
# and the other decap cells stay free to move for cells that repair put
# over a macro.
proc legalize_changed { before } {
  set block [ord::get_db_block]
  set bucket [ord::microns_to_dbu 20]
  set reach [ord::microns_to_dbu 10]
  set decaps [dict create]
  set changed {}
  set is_changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      dict lappend decaps "[expr { [$box xMin] / $bucket }] [expr { [$box yMin] / $bucket }]" $inst
      continue
    }
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location
      if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
        continue
      }
    }
    lappend changed $inst
    dict set is_changed $name 1
  }
  set removed 0
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $reach }]
    set x1 [expr { [$box xMax] + $reach }]
    set y0 [expr { [$box yMin] - $reach }]
    set y1 [expr { [$box yMax] + $reach }]
    for { set bx [expr { $x0 / $bucket - 1 }] } { $bx <= $x1 / $bucket } { incr bx } {
      for { set by [expr { $y0 / $bucket - 1 }] } { $by <= $y1 / $bucket } { incr by } {
        if { ![dict exists $decaps "$bx $by"] } {
          continue
        }
        set kept {}
        foreach decap [dict get $decaps "$bx $by"] {
          set dbox [$decap getBBox]
          if { [$dbox xMax] > $x0 && [$dbox xMin] < $x1 && [$dbox yMax] > $y0 && [$dbox yMin] < $y1 } {
            odb::dbInst_destroy $decap
            incr removed
          } else {
            lappend kept $decap
          }
        }
        dict set decaps "$bx $by" $kept
      }
    }
  }
  puts "ECO: $removed decap cells taken out beside [llength $changed] new and resized cells"

  set held {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
      continue
    }
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $is_changed [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set placed_at [dict create]
  foreach inst $changed {
    dict set placed_at [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set farthest 0
  set farthest_name {}
  foreach inst $changed {
    lassign [dict get $placed_at [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $moved > $farthest } {
      set farthest $moved
      set farthest_name [$inst getName]
    }
  }
  puts [format "ECO: legalized %d cells, the farthest %s moved %.1f um" [llength $changed] $farthest_name \
    [ord::dbu_to_microns $farthest]]

  # Undo resizes that only fit far away
  # A resized cell that the legalizer moved more than 30 um from its place
  # would lengthen every net on it, so it takes back its old size and place,
  # and later rounds leave it as it is.
  set undone 0
  foreach inst $changed {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      continue
    }
    lassign [dict get $before $name] master location
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if { abs($x1 - $x0) + abs($y1 - $y0) <= [ord::microns_to_dbu 30] } {
      continue
    }
    if { $master != [[$inst getMaster] getName] } {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setLocation $x0 $y0
    $inst setDoNotTouch 1
    lappend ::eco_size_held $inst
    incr undone
  }
  if { $undone > 0 } {
    foreach inst $held {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }
  puts "ECO: $undone resized cells moved over 30 um taken back to their old size and place"
}

# Drive slow clock pins from a buffer beside them
# Sign-off judges register clock pins at 150 ps at the typical corner. In
# r08-base pins up to 225 ps at the slow corner passed and the refine unit's
# at 454 ps (380 ps at typical) failed, and SRAM clock pins up to 280 ps
# passed. Register pins over 180 ps at the slow corner on the extraction are
# grouped with the slow pins of their net within 200 um, and each group gets
# a buf_8 of its own, placed at the group's register nearest the middle,
# since the middle itself can lie over a macro.
proc insert_clock_edges {} {
  set slow_groups {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max_rise] <= 0.180 || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set index 0
    foreach group $slow_groups {
      lassign $group group_net group_x group_y
      if { $group_net == $net && abs($x - $group_x) + abs($y - $group_y) < [ord::microns_to_dbu 200] } {
        break
      }
      incr index
    }
    if { $index == [llength $slow_groups] } {
      lappend slow_groups [list $net $x $y {}]
    }
    lset slow_groups $index 3 end+1 [list $pin $x $y]
  }
  foreach group $slow_groups {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach item [lindex $group 3] {
      lassign $item pin x y
      lappend pins $pin
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set middle_x [expr { $sum_x / [llength $pins] }]
    set middle_y [expr { $sum_y / [llength $pins] }]
    set nearest {}
    foreach item [lindex $group 3] {
      lassign $item pin x y
      set distance [expr { abs($x - $middle_x) + abs($y - $middle_y) }]
      if { $nearest == {} || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $x $y]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name eco_clock_edge -net_name eco_clock_edge \
      -location [list [ord::dbu_to_microns [lindex $nearest 1]] [ord::dbu_to_microns [lindex $nearest 2]]]
  }
  puts "ECO: [llength $slow_groups] groups of slow clock pins given a buffer"
}

# Delay the data into the link domain from the core domain
# In scan capture both domains take the test clock, and in r09-release the
# link tree reached the payload FIFO's read pointer synchronizer 0.35 ns
# after the core tree reached the read pointer, so shift mode missed hold by
# up to 0.129 ns at fast, a check that the functional view does not make.
# Their functional bound is the set_max_delay, so a delay cell in front of
# each endpoint costs nothing there.
proc insert_crossing_delays {} {
  set loads {}
  foreach path [find_timing_paths -from [get_clocks core_clk] -to [get_clocks link_clk] -path_delay max \
    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    if { [get_property $endpoint direction] == "input" } {
      lappend loads [get_full_name $endpoint]
    }
  }
  set loads [lsort -unique $loads]
  foreach load $loads {
    lassign [[[sta::sta_to_db_pin [get_pins $load]] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $load] \
      -buffer_name eco_crossing_delay -net_name eco_crossing_delay \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "ECO: [llength $loads] core-to-link endpoints given a delay cell"
}

# Repair only what misses, in rounds
# Repair works without margins on slew and capacitance, and with small
# slack margins, so that it changes only the nets and paths that sign-off
# fails and the rest keep their extraction. It removes no buffer, since the
# functional view does not see the hold checks of scan capture. Each round
# ends with the incremental global route of what it changed.
set ::eco_size_held {}
set eco_rounds [expr { [info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2 }]
# With ECO_DESIGN_ONLY=1 a round repairs slew, capacitance and fanout alone,
# for a database whose timing sign-off already passes.
set design_only [expr { [info exists ::env(ECO_DESIGN_ONLY)] && $::env(ECO_DESIGN_ONLY) == 1 }]
for { set round 1 } { $round <= $eco_rounds } { incr round } {
  repair_design -verbose
  if { $round == 1 && !$design_only } {
    insert_clock_edges
    insert_crossing_delays
  }
  if { !$design_only } {
    repair_timing -setup -setup_margin 0.03 -skip_gate_cloning -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin 0.03 -verbose
  }
  global_route -start_incremental
  legalize_changed $before
  global_route -end_incremental
  eco_report "round $round"
}
foreach inst $::eco_size_held {
  $inst setDoNotTouch 0
}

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

# Route the changed nets again, keeping every other wire
set rerouted 0
foreach net [changed_nets $before] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted changed nets to route"
global_connect

# Detailed routing of the changed nets, then antenna repair
# The router stopped with DRT-1231 (a pin without an access point) beside new
# cells in r05-freeze's trial; should it stop so here, every signal wire is
# taken off and the whole chip is routed again.
set diode {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] == "CORE_ANTENNACELL" } {
      set diode [$master getName]
    }
  }
}
set route_args [list -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]

# Route, then route again in full each net with a non-default rule that the
# router changed in part. In every trial up to eco8 the router rerouted a
# stretch of a clock trunk or H-tree net beside a changed cell and wrote the
# net back without the untouched rest of a long segment that crossed the
# stretch's edge: core_clk_trunk_3_net lost its Metal5 run from x 1326.2 to
# 1439.5 um at y 1150.4 um and core_clk_trunk_2_net its Metal4 run from
# y 856.8 to 1087.0 um, leaving a stub at the edge and the net open, which
# sign-off's parasitics check found on 11 to 15 such nets. A net routed from
# its global route in full came out whole in every flow run.
proc ndr_wire_entries {} {
  set entries [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      set wire [$net getWire]
      dict set entries [$net getName] [expr { $wire == "NULL" ? 0 : [$wire count] }]
    }
  }
  return $entries
}
proc route_keeping_ndr_nets { route_args } {
  set block [ord::get_db_block]
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set entries [ndr_wire_entries]
    detailed_route {*}$route_args
    set torn {}
    dict for {name count} $entries {
      set wire [[$block findNet $name] getWire]
      if { $count != 0 && ($wire == "NULL" || [$wire count] != $count) } {
        lappend torn [$block findNet $name]
      }
    }
    puts "ECO: routing pass $pass changed [llength $torn] nets with a non-default rule in part"
    if { [llength $torn] == 0 } {
      return
    }
    foreach net $torn {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::error FLW 991 "The router still changed nets with a non-default rule in part after three passes."
}

if { [catch { route_keeping_ndr_nets $route_args } message] } {
  puts "ECO: incremental detailed route stopped ($message); routing the whole chip"
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 30 -verbose
  detailed_route {*}$route_args
}
set rounds 0
while { [check_antennas] && $rounds < 2 } {
  repair_antennas $diode
  global_connect
  route_keeping_ndr_nets $route_args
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
