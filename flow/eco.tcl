# Routed repair (ECO) on the flow's finished database, on sign-off's view
#
# Usage, from the project root (flow/eco.sh sets these):
#   ECO_IN=build/flow/results/ihp-sg13g2/sanetsch/base \
#   ECO_WORK=build/eco ECO_SPEF=build/eco/signoff_in/parasitics \
#   ECO_MACRO_PINS="..." openroad -exit -threads 8 flow/eco.tcl
#
# The stage times the routed database as sign-off does (flow/eco_view.tcl),
# writes that view before repair, repairs only what misses there or lies
# within the setup margin, and writes the repaired placement with the
# changed nets' wires taken off (ECO_WORK/eco_patched.odb and .def, and
# ECO_WORK/changed_nets.txt). flow/eco.sh routes those nets with every other
# wire held. Where repair changes nothing it writes ECO_WORK/unchanged and no
# database, and the input is passed on as it is.

source [file join [file dirname [info script]] eco_view.tcl]
set eco_work $::env(ECO_WORK)
set block [ord::get_db_block]
set_dont_use sg13g2_IOPad*

# The view before repair, on sign-off's extraction alone
eco_view_report before [file join $eco_work view_before_$eco_mode.tsv]
if { [info exists ::env(ECO_VIEW_ONLY)] && $::env(ECO_VIEW_ONLY) == 1 } {
  exit 0
}

# Size the link clock's leaf buffers down
# The tree builder makes most leaf buffers of the link clock's tree buf_16,
# though each drives at most eight register or SRAM clock pins, and the tree
# stage keeps the link tree as built (flow/post_cts.tcl). With
# ECO_LINK_LEAF_SIZING=1 each buf_16 of that tree that drives no other cell
# of it becomes a buf_8, and takes its buf_16 back if a load pin is then
# slower than 0.12 ns at the slow corner; both nets of each such buffer are
# routed again. A leaf whose input net has a non-default rule keeps its
# size, since the stage routes no such net (18 of the 50 on r31-release).
# On r31-release's global route (trial tK8) the 50 leaves as buf_8 drew
# 0.32 mW less at the workload and the 32 without such a net 0.27 mW less,
# and the link clock pins came 12 ps earlier on average, since the buffers
# above them see a quarter of the load. A later pass finds none left to
# size and changes nothing.
# The same sizing at the tree stage (SANETSCH_LINK_LEAF_SIZING=1, trial
# r32-tree) changed the global route's repair so much that its incremental
# route ended with 54 gcells over capacity, so it is done here, on the
# routed database, where no other cell moves.
proc size_link_leaves {} {
  set ::eco_leaves_ruled 0
  set block [ord::get_db_block]
  set link_tree [dict create]
  set nets [list [[[$block findInst u_core.u_clock_reset.u_link_clock_mux.u_cell] findITerm X] getNet]]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] != "INPUT" || [dict exists $link_tree [$inst getName]] } {
        continue
      }
      set output [$inst findITerm [expr { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? "GCLK" : "X" }]]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      dict set link_tree [$inst getName] 1
      lappend nets [$output getNet]
    }
  }
  if { [dict size $link_tree] == 0 } {
    utl::error FLW 988 "Link clock leaf sizing found no link clock tree."
  }
  set leaves {}
  foreach name [dict keys $link_tree] {
    set inst [$block findInst $name]
    if { [[$inst getMaster] getName] != "sg13g2_buf_16" } {
      continue
    }
    set leaf 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm getIoType] == "INPUT" && [dict exists $link_tree [[$iterm getInst] getName]] } {
        set leaf 0
      }
    }
    # The stage routes no net with a non-default rule, and the tree
    # builder gives one to the nets ahead of some leaves
    if { $leaf && ([[[$inst findITerm A] getNet] getNonDefaultRule] != "NULL"
                   || [[[$inst findITerm X] getNet] getNonDefaultRule] != "NULL") } {
      incr ::eco_leaves_ruled
      set leaf 0
    }
    if { $leaf } {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      lappend leaves $inst
    }
  }
  # The nets keep sign-off's extraction; only the drivers change
  set taken_back 0
  foreach inst $leaves {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        set pin [get_pins [$iterm getName]]
        set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      }
    }
    if { $worst > 0.120 } {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      incr taken_back
    }
  }
  set ::eco_leaf_masters [dict create]
  foreach inst $leaves {
    if { [[$inst getMaster] getName] == "sg13g2_buf_8" } {
      dict set ::eco_leaf_masters [$inst getName] sg13g2_buf_16
    }
  }
  puts "ECO: link clock tree of [dict size $link_tree] cells; [llength $leaves] leaf buf_16 made buf_8,\
 $taken_back of them taken back for slew; $::eco_leaves_ruled buf_16 behind a net with a non-default rule kept"
}
set ::eco_leaf_masters [dict create]
if { [info exists ::env(ECO_LINK_LEAF_SIZING)] && $::env(ECO_LINK_LEAF_SIZING) == 1 } {
  size_link_leaves
}

# SRAM clock pins brought forward where an SRAM's read path misses setup
# The tree stage delays clock pins that reach the tree early, SRAM clock
# pins among them, with delay cells below the leaf buffers
# (flow/post_cts.tcl). An SRAM's read path starts at that clock pin, and
# repair can't shorten the clock path: on r33-release's layout the payload
# FIFO's B_DOUT[16] into held_data[16], routed round the FIFO, stayed at
# -0.082 ns in the func pass's view after repair, behind a 0.31 ns
# sg13g2_dlygate4sd2_1 on the FIFO's B_CLK. Unless ECO_SRAM_CLOCK_ADVANCE
# is 0, each sg13g2_dlygate* cell on the launch clock path of a
# path from an SRAM that misses setup in sign-off's func report of the
# pass's input (slow corner) becomes a sg13g2_buf_2, unless one of its
# nets has a non-default rule; its nets are routed again. The SRAM's input
# pins on that port are then captured earlier, which only helps their hold
# and leaves their setup to repair and sign-off; a pass whose input misses
# no such path changes nothing here.
proc advance_sram_clocks { report } {
  set block [ord::get_db_block]
  if { ![file readable $report] } {
    utl::error FLW 995 "No sign-off setup report at $report."
  }
  set fh [open $report]
  set text [read $fh]
  close $fh
  set cells [dict create]
  set paths 0
  foreach chunk [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if { ![regexp {^(\S+)} $chunk -> start] } {
      continue
    }
    if { ![regexp {(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $chunk -> slack] } {
      utl::error FLW 996 "No slack for the path from $start in $report."
    }
    if { $slack >= 0 } {
      continue
    }
    set inst [$block findInst $start]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $start]]
    }
    if { $inst == "NULL" || ![[$inst getMaster] isBlock] } {
      continue
    }
    incr paths
    # The launch clock path: the lines before the SRAM's clock pin
    foreach line [split $chunk \n] {
      if { [string first "$start/" $line] >= 0 } {
        break
      }
      if { [regexp {(\S+)/X \((sg13g2_dlygate\S*)\)} $line -> name master] } {
        dict set cells $name $master
      }
    }
  }
  set swapped {}
  set ruled 0
  dict for { name master } $cells {
    set cell [$block findInst $name]
    if { $cell == "NULL" } {
      utl::error FLW 997 "Clock delay cell $name of $report is not in the database."
    }
    if { [[[$cell findITerm A] getNet] getNonDefaultRule] != "NULL"
         || [[[$cell findITerm X] getNet] getNonDefaultRule] != "NULL" } {
      incr ruled
      continue
    }
    $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
    dict set ::eco_leaf_masters $name $master
    lappend swapped "$name ($master)"
  }
  puts "ECO: $paths failing setup paths from SRAMs in sign-off's func report;\
 [llength $swapped] clock delay cells on their clock paths made buf_2: [join $swapped {, }];\
 $ruled kept behind a net with a non-default rule"
}
if { ![info exists ::env(ECO_SRAM_CLOCK_ADVANCE)] || $::env(ECO_SRAM_CLOCK_ADVANCE) == 1 } {
  advance_sram_clocks [file join $eco_work signoff_in/timing/func/slow_1p08V_125C/setup.rpt]
}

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
eco_read_spef

proc eco_report { label } {
  puts "ECO $label: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
 [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
  report_tns
}
# Note each cell's master and place and each net's pins, to find what
# repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The link clock's leaf buffers sized above count as resized
dict for { name master } $::eco_leaf_masters {
  dict set before $name [lreplace [dict get $before $name] 0 0 $master]
}
# A net's pins, and whether it has a wire: repair can take a net's wire
# off and leave its pins as they were (in trial t3 the nets of wire23974, a
# buffer resized, moved and then taken back to its old size, place and
# orientation, lost their wires and were found open by sign-off)
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [lsort $pins] [expr { [$net getWire] != "NULL" }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Nets whose pins or wire changed, or that reach a cell that repair added,
# resized or moved
proc changed_nets { before pins_before } {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location orient
      if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation]
           && $orient == [$inst getOrient] } {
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
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net] } {
      dict set nets $name $net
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
      lassign [dict get $before $name] master location orient
      if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation]
           && $orient == [$inst getOrient] } {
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
    lassign [dict get $before $name] master location orient
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if { abs($x1 - $x0) + abs($y1 - $y0) <= [ord::microns_to_dbu 30] } {
      continue
    }
    if { $master != [[$inst getMaster] getName] } {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setDoNotTouch 1
    lappend ::eco_size_held $inst
    lappend held $inst
    incr undone
  }
  # The cells taken back are held in their old place and orientation too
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

# Clock pins over the stage's limit get a buffer of their own (none on
# release 3.1's database), before the clock nets are held
insert_clock_edges

# Keep repair off the nets between the pads and the bond pads, and off the
# clock nets, which stay as the tree stage built and the router routed them
# (a clock pin over its slew limit is handled apart, by insert_clock_edges)
set held_nets {}
foreach net [$block getNets] {
  if { ![$net isDoNotTouch] && ([$net getSigType] == "CLOCK" || [$net getNonDefaultRule] != "NULL"
       || [llength [$net getBTerms]] > 0) && [$net getSigType] in {SIGNAL CLOCK} } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO: [llength $held_nets] clock, non-default-rule and pad nets held from repair"

eco_report before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 8 -format end

# Repair only what misses, in rounds
# Repair works without margins on slew and capacitance, so that it changes
# only the nets that sign-off fails. Setup is repaired up to the setup
# margin (ECO_SETUP_MARGIN, 0.15 ns by default), since the release's target
# is 0.1 ns at slow and a rerouted net reads a few tens of ps apart from
# its estimate; hold up to 0.03 ns, the release's hold target. It removes no
# buffer, since the functional view does not see the hold checks of scan
# capture. Each round ends with the incremental global route of what it
# changed.
set ::eco_size_held {}
set eco_rounds [expr { [info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2 }]
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.15 }]
for { set round 1 } { $round <= $eco_rounds } { incr round } {
  repair_design -verbose
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  global_route -start_incremental
  legalize_changed $before
  global_route -end_incremental
  eco_report "round $round"
}
foreach inst $::eco_size_held {
  $inst setDoNotTouch 0
}

# Join the SRAM input diodes to their pins' nets again where repair put a
# buffer between them (flow/macro_diodes.tcl); such nets are routed again
source [file join $project_dir flow/macro_diodes.tcl]
global_route -start_incremental
macro_diodes::rejoin
global_route -end_incremental

# Count the new, resized and moved cells, and the nets to route again
# (decap cells that the legalizer took out or moved are counted apart)
set added {}
set resized {}
set moved {}
set decaps_moved 0
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  set decap [string match sg13g2_decap_* [[$inst getMaster] getName]]
  if { ![dict exists $before $name] } {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $before $name] master location orient
  if { $master != [[$inst getMaster] getName] } {
    lappend resized "$name $master [[$inst getMaster] getName]"
  } elseif { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
    if { $decap } {
      incr decaps_moved
    } else {
      lappend moved $name
    }
  }
}
set decaps_removed 0
dict for { name entry } $before {
  if { ![dict exists $names $name] && [string match sg13g2_decap_* [lindex $entry 0]] } {
    incr decaps_removed
  }
}
set changed [changed_nets $before $pins_before]
puts "ECO: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved;\
 [llength $changed] nets to route again; $decaps_removed decap cells taken out and $decaps_moved moved"
set out [open [file join $eco_work changed_cells.txt] w]
foreach item $added { puts $out "added $item" }
foreach item $resized { puts $out "resized $item" }
foreach item $moved { puts $out "moved $item" }
close $out
if { [llength $added] + [llength $resized] + [llength $moved] == 0 && [llength $changed] == 0 } {
  puts "ECO: nothing to repair; the input database is passed on unchanged"
  close [open [file join $eco_work unchanged] w]
  exit 0
}

# Give new nets names apart from cells; the rows are filled again once the
# changed nets are routed (flow/eco_fill.tcl), so that antenna diodes find room
source [file join $project_dir flow/unique_names.tcl]
global_connect
check_placement -verbose

# The view after repair, on estimates for the changed nets
eco_report after
eco_view_report after [file join $eco_work view_after_$eco_mode.tsv]

# Take the changed nets' wires off, for routing with every other wire held
set changed [changed_nets $before $pins_before]
set out [open [file join $eco_work changed_nets.txt] w]
foreach net $changed {
  if { [$net getNonDefaultRule] != "NULL" } {
    utl::error FLW 983 "Repair changed net [$net getName], which has a non-default rule."
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $out [$net getName]
}
close $out
foreach net $held_nets {
  $net setDoNotTouch 0
}
write_db [file join $eco_work eco_patched.odb]
write_def [file join $eco_work eco_patched.def]
