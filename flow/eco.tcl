# Routed repair (ECO) on the flow's finished database
#
# Usage, from the project root (flow/eco.sh sets these):
#   ECO_IN=build/flow/results/ihp-sg13g2/sanetsch/base \
#   ECO_OUT=build/flow/results/ihp-sg13g2/sanetsch/eco \
#   ECO_SPEF=build/eco_parasitics_eco/parasitics ECO_REPORTS=... \
#     openroad -exit -threads 8 flow/eco.tcl
#
# The database is timed on sign-off's extraction of both corners. Nets that
# repair creates or changes lose that extraction, so each round of repair is
# followed by an incremental global route, and those nets get the wire
# capacitance of their global routes before the next round sizes them again.
# Only the changed nets are routed again.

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

# Functional constraints after the tree, in the flow's view: scan_en free,
# so that shift paths are repaired too, and the flow's slew and fanout limits
# ECO_VIEW=signoff repairs on sign-off's functional view alone, with the
# Liberty limits, so that only its misses change.
if { [info exists ::env(ECO_VIEW)] && $::env(ECO_VIEW) == "signoff" } {
  unset -nocomplain ::env(SANETSCH_FLOW_SCAN)
  set eco_rounds 1
  set setup_margin 0.05
  set hold_margin 0.02
} else {
  set ::env(SANETSCH_FLOW_SCAN) 1
  set eco_rounds 3
  set setup_margin 0.1
  set hold_margin 0.05
}
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints/sanetsch_func.sdc]
set_propagated_clock [all_clocks]
# With both corners in one session the forwarded pix_clk mixes their
# latencies (see the post-tree stage); sign-off judges the pixel outputs.
set_false_path -to [get_ports {pix_valid pix_sot pix_data[*]}]
set_dont_use sg13g2_IOPad*

# Estimates for new nets, extraction for the rest
source [file join $project_dir flow/layer_rc.tcl]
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

# Give changed nets the wire capacitance of their global routes
# Each guide box spans its gcells along the layer's direction; its length
# less one gcell is wire. A net without guides takes its pins' half
# perimeter on the fitted average.
proc annotate_from_guides { nets } {
  set gcell 7.2
  set guided 0
  set bounded 0
  set annotated 0
  foreach net $nets {
    # Nets that keep sign-off's extraction need no estimate
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net == "NULL" || [$sta_net wire_capacitance [sta::cmd_scene] max] > 0.0 } {
      continue
    }
    incr annotated
    set capacitance 0.0
    set guides [$net getGuides]
    foreach guide $guides {
      set layer [[$guide getLayer] getName]
      if { ![dict exists $::layer_capacitance $layer] } {
        continue
      }
      set box [$guide getBox]
      set length [expr { max([ord::dbu_to_microns [$box dx]], [ord::dbu_to_microns [$box dy]]) - $gcell }]
      set capacitance [expr { $capacitance + max($length, 0.0) * [dict get $::layer_capacitance $layer] }]
    }
    if { [llength $guides] > 0 } {
      incr guided
    } else {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      if { [llength $xs] < 2 } {
        continue
      }
      set span [expr { [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]] \
        + [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]] }]
      set capacitance [expr { $span * 1.70e-4 }]
      incr bounded
    }
    set_load -wire_load [expr { $capacitance * [dict get $::corner_scale slow] }] [get_nets [$net getName]]
  }
  puts "ECO: $annotated changed nets without extraction annotated, $guided from global routes and $bounded from pin spans"
}

# Legalize only the new and resized cells, and the decap cells, which have
# no signal wires and make room for them
proc legalize_changed { before } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Repair in three rounds, each followed by an incremental global route
# The Liberty limit of 2.5 ns lets weak cells drive long nets slowly, so the
# flow's constraints hold every net to 1.0 ns here too.
for { set round 1 } { $round <= $eco_rounds } { incr round } {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  legalize_changed $before
  global_route -end_incremental
  annotate_from_guides [changed_nets $before]
  eco_report "round $round"
}

# Drive slow clock pins from a buffer beside them
# Sign-off judges clock pins at 150 ps at the typical corner. Pins over
# 150 ps at the slow corner on the extraction are grouped with the slow pins
# of their net within 200 um, and each group gets a buf_8 of its own.
set slow_groups {}
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max_rise] <= 0.150 } {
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
global_route -start_incremental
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
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name eco_clock_edge -net_name eco_clock_edge \
    -location [list [ord::dbu_to_microns [expr { int($sum_x / [llength $pins]) }]] \
      [ord::dbu_to_microns [expr { int($sum_y / [llength $pins]) }]]]
}
puts "ECO: [llength $slow_groups] groups of slow clock pins given a buffer"
repair_timing -hold -hold_margin $hold_margin -verbose
legalize_changed $before
global_route -end_incremental
annotate_from_guides [changed_nets $before]
eco_report "clock edges"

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
if { [catch { detailed_route {*}$route_args } message] } {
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
