# Clock balancing and timing repair after the tree

# Move leaf clock buffers next to their registers
# The tree builder leaves some leaf buffers of the long link tree up to 1 mm
# from the registers that they drive, which slows the clock edge there past
# 150 ps. Each buffer more than 100 um from the middle of its loads moves to
# that middle, and the longer wire is left to its parent.
set moved 0
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [info exists leaf_seen($net)] } {
    continue
  }
  set leaf_seen($net) 1
  set buffer [$driver getInst]
  if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  set middle_x [expr { $sum_x / $loads }]
  set middle_y [expr { $sum_y / $loads }]
  lassign [$buffer getLocation] x y
  if { abs($x - $middle_x) + abs($y - $middle_y) > [ord::microns_to_dbu 100] } {
    $buffer setLocation $middle_x $middle_y
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
detailed_placement
puts "Leaf clock buffers moved to their registers: $moved"

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size a clock buffer to its loads
# A buffer takes the first cell of the list under which every pin on its
# output net sees a slew of at most 0.12 ns at the slow corner (under 0.15 ns
# at the typical one). Returns 1 if the cell changed.
set ::clock_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc clock_net_slew { inst } {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      set pin [get_pins [$iterm getName]]
      set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    }
  }
  return $worst
}
proc upsize_clock_buffer { inst } {
  set index [lsearch $::clock_buffer_sizes [[$inst getMaster] getName]]
  if { $index < 0 || $index == [llength $::clock_buffer_sizes] - 1 } {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_buffer_sizes [expr { $index + 1 }]]]
  return 1
}

# Find the link clock's tree
# Its buffers keep the tree builder's sizes, since a slower link tree would
# delay the pixel outputs against pix_clk, whose branch is fixed, and they
# had 0.100 ns of setup margin in r20-release. With SANETSCH_LINK_SIZING=1
# only the cells on the way to its port registers keep them, and the rest
# is sized like the core clock's tree, because the link tree's buf_16 cells
# drew 2.2 mW in r22-first. That was tried at the tree stage only (trial t4
# and r22-third), so it is off.
set ::link_tree [dict create]
set ::core_heads {}
set nets [list [[[ord::get_db_block] findInst u_core.u_clock_reset.u_link_clock_mux.u_cell] findITerm X]]
set nets [list [[lindex $nets 0] getNet]]
while { $nets != {} } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] != "INPUT" || [dict exists $::link_tree [$inst getName]] } {
      continue
    }
    set output [$inst findITerm [expr { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? "GCLK" : "X" }]]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    dict set ::link_tree [$inst getName] 1
    lappend nets [$output getNet]
  }
}

# Mark the link tree's cells above the port registers
set port_names {}
foreach path [find_timing_paths -from [get_ports {rx_valid rx_data[*]}] -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK
}
foreach path [find_timing_paths -to [get_ports {pix_valid pix_sot pix_data[*]}] -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_names [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK
}
set port_branch [dict create]
if { ![info exists ::env(SANETSCH_LINK_SIZING)] || $::env(SANETSCH_LINK_SIZING) != 1 } {
  set port_branch $::link_tree
  set port_names {}
}
foreach name [lsort -unique $port_names] {
  set pin [get_pins -quiet $name]
  if { $pin == {} } {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  while { $driver != "NULL" && [dict exists $::link_tree [[$driver getInst] getName]] } {
    set inst [$driver getInst]
    dict set port_branch [$inst getName] 1
    set input [$inst findITerm [expr { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
}
if { $port_names == {} } {
  puts "Link clock: [dict size $::link_tree] cells, kept as built"
} else {
  puts "Link clock: [dict size $::link_tree] cells, [dict size $port_branch] of them above [llength [lsort -unique $port_names]] port registers"
}

# Downsize the tree builder's buffers
# The tree builder puts buf_16 everywhere below the taps, and at the full
# clock a buf_16 draws 17 uW of internal power against 8.7 uW for a buf_8
# (r20-release's power table), with twice the input capacitance. Every such
# buffer off the port registers' branches starts as a buf_4 and grows one
# size at a time, parents and children together, until no load pin is slower
# than 0.12 ns at the slow corner.
set tree_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkbuf_* [$inst getName]] && [[$inst getMaster] getName] == "sg13g2_buf_16" && ![$inst isDoNotTouch]
       && ![dict exists $port_branch [$inst getName]] } {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    lappend tree_buffers $inst
  }
}
for { set round 1 } { $round <= 4 } { incr round } {
  estimate_parasitics -placement
  set grown 0
  foreach inst $tree_buffers {
    if { [clock_net_slew $inst] > 0.120 } {
      incr grown [upsize_clock_buffer $inst]
    }
  }
  puts "Clock buffer sizing round $round: $grown buffers grown"
  if { $grown == 0 } {
    break
  }
}
set sizes [dict create]
foreach inst $tree_buffers {
  dict incr sizes [[$inst getMaster] getName]
}
puts "Tree builder buffers sized: $sizes; [dict size $port_branch] link clock cells above the port registers kept"

# Size the link clock's leaf buffers
# A leaf buffer of the link tree drives at most eight register or SRAM clock
# pins and no other cell of the tree, and the tree builder makes most of them
# buf_16. With SANETSCH_LINK_LEAF_SIZING=1 each such buf_16 becomes a buf_8,
# and takes its buf_16 back if a load pin is then slower than 0.12 ns at the
# slow corner. On r31-release's global route (trial tK8) the 50 leaf buf_16
# cells as buf_8 drew 0.32 mW less at the workload, the link clock pins'
# mean arrival at slow came 12 ps earlier, since the buffers above them see
# a quarter of the load, and the worst clock pin slew stayed at 0.107 ns.
# The buffers above the leaves keep their sizes (section above). It is off:
# in run r32-tree the global route's repair then took another course, and
# its incremental route ended with 54 gcells one track over capacity
# (GRT-0116), so the routed repair stage sizes these leaves instead
# (flow/eco.tcl).
if { [info exists ::env(SANETSCH_LINK_LEAF_SIZING)] && $::env(SANETSCH_LINK_LEAF_SIZING) == 1 } {
  set link_leaves {}
  foreach name [dict keys $::link_tree] {
    set inst [[ord::get_db_block] findInst $name]
    if { [[$inst getMaster] getName] != "sg13g2_buf_16" || [$inst isDoNotTouch] } {
      continue
    }
    set leaf 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm getIoType] == "INPUT" && [dict exists $::link_tree [[$iterm getInst] getName]] } {
        set leaf 0
      }
    }
    if { $leaf } {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      lappend link_leaves $inst
    }
  }
  estimate_parasitics -placement
  set taken_back 0
  foreach inst $link_leaves {
    if { [clock_net_slew $inst] > 0.120 } {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      incr taken_back
    }
  }
  puts "Link clock leaf buffers: [llength $link_leaves] buf_16 made buf_8, $taken_back of them taken back for slew"
}
detailed_placement
estimate_parasitics -placement

# Drive slow clock pins from a buffer beside them
# Some leaf nets still join pins far apart, such as the SRAMs' clock pins
# and a clock gate. Pins slower than 120 ps at the slow corner, which keeps
# them under 150 ps at the typical corner, are grouped with the slow pins of
# their net that lie within 200 um, and each group gets a buf_8 of its own.
set clock_pins [concat [all_registers -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"] -filter "name == CLK"]]
set slow_groups {}
foreach pin $clock_pins {
  if { [get_property $pin slew_max_rise] <= 0.120 } {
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
set slow_pins 0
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
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_edge -net_name clock_edge \
    -location [list [ord::dbu_to_microns [expr { int($sum_x / [llength $pins]) }]] \
      [ord::dbu_to_microns [expr { int($sum_y / [llength $pins]) }]]]
  incr slow_pins [llength $pins]
}
puts "Slow clock pins given a buffer: $slow_pins in [llength $slow_groups] groups"

# Drive far clock pins from a buffer beside them
# The router goes round a macro where the placement estimate goes straight
# across it. In r23-base a balancing head drove three registers beside it
# and u_core.u_refine_unit.read_group[0] 395 um away behind a macro: the
# estimate read that pin under 120 ps at the slow corner, the router took
# the net 1.2 mm round the macro (0.215 pF), and sign-off read 215 ps at the
# typical corner against 150. So a register or clock gate clock pin whose
# two L-shaped routes from its driver both cross a macro that holds neither
# end, or that lies more than 300 um from its driver, is grouped with such
# pins of its net within 200 um, and each group gets a buf_8 among them.
# It runs before the balance, which then sees the new buffers' delay, and
# again after it, for the balancing heads' own nets.
# On the core clock the group's buf_8 takes its input from the net ahead of
# the leaf buffer, so that it stands in place of that buffer and not behind
# it. In r24-release, where it stood behind it, the twelve pins came one
# buffer late and the balance, which only delays early leaf nets, could not
# take that back: u_core.u_refine_unit.bank_din[92] was the latest register
# at 3.035 ns against the registers' mean of 2.688 ns, and the skew over the
# register and SRAM clock pins was 0.599 ns. The group stays behind its
# driver where that is a clock gate or mux, which the group must not
# bypass, where the group is all of the net's loads, and on the link
# clock's tree, whose cells are kept as built (above).
set ::macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc segment_crosses { x1 y1 x2 y2 box } {
  lassign $box x_min y_min x_max y_max
  return [expr { min($x1, $x2) < $x_max && max($x1, $x2) > $x_min && min($y1, $y2) < $y_max && max($y1, $y2) > $y_min }]
}
proc point_inside { x y box } {
  lassign $box x_min y_min x_max y_max
  return [expr { $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max }]
}
proc route_blocked { x1 y1 x2 y2 } {
  set first 0
  set second 0
  foreach box $::macro_boxes {
    if { [point_inside $x1 $y1 $box] || [point_inside $x2 $y2 $box] } {
      continue
    }
    if { [segment_crosses $x1 $y1 $x2 $y1 $box] || [segment_crosses $x2 $y1 $x2 $y2 $box] } {
      set first 1
    }
    if { [segment_crosses $x1 $y1 $x1 $y2 $box] || [segment_crosses $x1 $y2 $x2 $y2 $box] } {
      set second 1
    }
  }
  return [expr { $first && $second }]
}
proc buffer_far_clock_pins { stage } {
  set groups {}
  foreach pin [concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"] -filter "name == CLK"]] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[$driver getInst] isDoNotTouch] || [$net isDoNotTouch] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if { !$found } {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    if { abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu 300]
         && ![route_blocked $driver_x $driver_y $x $y] } {
      continue
    }
    set index 0
    foreach group $groups {
      lassign $group group_net group_x group_y
      if { $group_net == [$net getName] && abs($x - $group_x) + abs($y - $group_y) < [ord::microns_to_dbu 200] } {
        break
      }
      incr index
    }
    if { $index == [llength $groups] } {
      lappend groups [list [$net getName] $x $y {}]
    }
    lset groups $index 3 end+1 [list $pin $x $y]
  }
  set far_pins 0
  set ahead_groups 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach item [lindex $group 3] {
      lassign $item pin x y
      lappend pins $pin
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set net [[ord::get_db_block] findNet [lindex $group 0]]
    set ahead [far_pins_ahead $net [llength $pins]]
    set buffer [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_far -net_name clock_far \
      -location [list [ord::dbu_to_microns [expr { int($sum_x / [llength $pins]) }]] \
        [ord::dbu_to_microns [expr { int($sum_y / [llength $pins]) }]]]]]
    if { $ahead != "NULL" } {
      set input [[[ord::get_db_block] findInst $buffer] findITerm A]
      $input disconnect
      $input connect $ahead
      incr ahead_groups
      puts "Far clock pins on [lindex $group 0], driven from [$ahead getName]: [lmap pin $pins { get_full_name $pin }]"
    } else {
      puts "Far clock pins on [lindex $group 0]: [lmap pin $pins { get_full_name $pin }]"
    }
    incr far_pins [llength $pins]
  }
  puts "Far clock pins given a buffer $stage: $far_pins in [llength $groups] groups, $ahead_groups of them driven from the net ahead of their leaf buffer"
}

# The net ahead of a far-pin group's leaf buffer, or NULL where the group
# stays behind its driver: a driver that is no plain buffer (a clock gate or
# mux), one of the link clock's tree, or a group that is all of its loads
proc far_pins_ahead { net group_size } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return "NULL"
  }
  set inst [$driver getInst]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $::link_tree [$inst getName]] } {
    return "NULL"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      incr loads
    }
  }
  if { $loads <= $group_size } {
    return "NULL"
  }
  set input [$inst findITerm A]
  if { $input == "NULL" || [$input getNet] == "NULL" || [[$input getNet] getFirstOutput] == "NULL" } {
    return "NULL"
  }
  return [$input getNet]
}
buffer_far_clock_pins "before the balance"

# Split clock nets whose driver has more than eight loads
# The tree builder left a root buffer of one gated net with 16 loads in
# r04-route, and one inner buffer of a register tree in r05-freeze, over the
# Liberty fanout limit of 8. Each such net's loads are cut along x into
# groups of at most eight, each behind a buf_8 among them; the balancing
# below evens out the added level.
proc split_wide_clock_nets { limit } {
  set split 0
  set seen [dict create]
  set clock_nets {}
  foreach pin [concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"] -filter "name == CLK"]] {
    lappend clock_nets [[sta::sta_to_db_pin $pin] getNet]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "CLOCK" } {
      lappend clock_nets $net
    }
  }
  foreach net $clock_nets {
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[$driver getInst] isDoNotTouch] || [$net isDoNotTouch] } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list [get_pins [$iterm getName]] $x $y]
      }
    }
    if { [llength $loads] <= $limit } {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set groups [expr { ([llength $loads] + $limit - 1) / $limit }]
    set size [expr { ([llength $loads] + $groups - 1) / $groups }]
    for { set first 0 } { $first < [llength $loads] } { incr first $size } {
      set group [lrange $loads $first [expr { $first + $size - 1 }]]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr { $sum_x + [lindex $load 1] }]
        set sum_y [expr { $sum_y + [lindex $load 2] }]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group { lindex $load 0 }] \
        -buffer_name clock_split -net_name clock_split \
        -location [list [ord::dbu_to_microns [expr { int($sum_x / [llength $group]) }]] \
          [ord::dbu_to_microns [expr { int($sum_y / [llength $group]) }]]]
    }
    incr split
  }
  return $split
}
puts "Clock nets split to at most 8 loads: [split_wide_clock_nets 8]"

# Mean late arrival of a set of clock pins
proc clock_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Bring early leaf nets up to within a window of a target arrival
# Each early group of registers gets a buffer in front of it and then delay
# cells ahead of that buffer, so that the registers keep a sharp clock edge.
# The buffer sits at the middle of the load pins. On the core clock it is
# the smallest of buf_4, buf_8 and buf_16 that meets the slew rule, chosen
# before its delay cells, and a leaf net of
# the link clock's tree keeps a buf_8, as before. The macro balance also
# reaches the link clock's SRAM ports, since all_registers returns both
# clock pins of a two-port macro.
proc balance_leaves { pins target window { head_cell sg13g2_buf_4 } } {
  # cells by their delay at the slow corner, longest first
  set delay_cells {
    sg13g2_dlygate4sd3_1 0.60
    sg13g2_dlygate4sd2_1 0.33
    sg13g2_dlygate4sd1_1 0.24
    sg13g2_buf_2 0.10
  }
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set balanced 0
  set cells 0
  dict for { net loads } $leaves {
    if { [clock_arrival $loads] >= $target - $window } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      if { !$found } {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
      }
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set location [list [ord::dbu_to_microns [expr { int($sum_x / [llength $loads]) }]] \
      [ord::dbu_to_microns [expr { int($sum_y / [llength $loads]) }]]]
    set cell $head_cell
    set driver [[sta::sta_to_db_net [get_nets $net]] getFirstOutput]
    if { $driver != "NULL" && [dict exists $::link_tree [[$driver getInst] getName]] } {
      set cell sg13g2_buf_8
    }
    set head [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
      -location $location -buffer_name clock_balance -net_name clock_balance]]
    if { $cell == "sg13g2_buf_4" } {
      lappend ::core_heads $head
      set head_inst [[ord::get_db_block] findInst $head]
      while { [clock_net_slew $head_inst] > 0.120 && [upsize_clock_buffer $head_inst] } {}
    }
    incr cells
    for { set step 0 } { $step < 8 } { incr step } {
      set deficit [expr { $target - [clock_arrival $loads] }]
      if { $deficit <= $window } {
        break
      }
      set chosen sg13g2_buf_2
      foreach { cell delay } $delay_cells {
        if { $delay <= $deficit } {
          set chosen $cell
          break
        }
      }
      set head [get_full_name [insert_buffer -buffer_cell $chosen -load_pins [get_pins $head/A] \
        -location $location -buffer_name clock_delay -net_name clock_delay]]
      incr cells
    }
    incr balanced
  }
  return [list $balanced $cells]
}

# Collect the register clock pins that a clock reaches, leaving out the macros
proc clock_registers { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    if { $clock in [get_name [get_property $pin clocks]] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Balance the core clock on its mean
# The tree builder does not balance gated branches against free ones, so
# registers behind no gate, or behind a small one, arrive early.
set core_pins [clock_registers core_clk]
set core_target [clock_arrival $core_pins]
lassign [balance_leaves $core_pins $core_target 0.05] nets cells
puts [format "Core clock balance: %d leaf nets with %d cells, to a late arrival of %.3f ns" $nets $cells $core_target]

# Bring the SRAM clock pins up to 0.2 ns before the registers' mean
# The macros hang on the leaves of the register tree and arrived 0.5 to
# 0.9 ns before the latest register in r05-freeze, where their read paths
# had 0.5 ns and more to spare and the coefficient banks' inputs missed by up
# to 0.3 ns. A delay to the registers' mean less 0.2 ns keeps every sink
# within 0.6 ns and moves slack from the read side to the write side.
# Each port's BIST clock pin shares its functional clock's net and moves with it.
set macro_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { [[$inst getMaster] isBlock] } {
    lappend macro_pins $pin
    set port [string index [[[sta::sta_to_db_pin $pin] getMTerm] getName] 0]
    set bist_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == ${port}_BIST_CLK"]
    if { $bist_pin != {} } {
      lappend macro_pins $bist_pin
    }
  }
}
lassign [balance_leaves $macro_pins [expr { $core_target - 0.2 }] 0.05] nets cells
puts [format "Macro clock balance: %d clock pins, %d leaf nets with %d cells, to a late arrival of %.3f ns" \
  [llength $macro_pins] $nets $cells [expr { $core_target - 0.2 }]]

# Balance the link clock's port registers on the latest of them
# The receive registers sit near the tree's root in the west, the pixel
# registers at its far end in the east and north.
set port_names {}
foreach path [find_timing_paths -from [get_ports {rx_valid rx_data[*]}] -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK
}
foreach path [find_timing_paths -to [get_ports {pix_valid pix_sot pix_data[*]}] -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_names [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK
}
# Sort by name: a list of pin handles sorts by their memory addresses, which
# change from run to run, and the order of the leaf nets below sets the
# names and order of the cells that the balance inserts, so that the repair
# after it, and every stage after that, differed between runs on identical
# inputs (r14 and r15, r16 and r17).
set port_pins {}
foreach name [lsort -unique $port_names] {
  set pin [get_pins -quiet $name]
  if { $pin != {} } {
    lappend port_pins $pin
  }
}
set latest 0.0
foreach pin $port_pins {
  set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
}
lassign [balance_leaves $port_pins $latest 0.05 sg13g2_buf_8] nets cells
puts [format "Link clock balance: %d port registers, %d leaf nets with %d cells, to a late arrival of %.3f ns" \
  [llength $port_pins] $nets $cells $latest]

buffer_far_clock_pins "after the balance"

# Size the core clock's buffers again, heads included
# A head can lengthen its parent's wire, so every buffer of the core clock's
# tree is checked until none grows.
set clock_buffers $tree_buffers
foreach name $::core_heads {
  lappend clock_buffers [[ord::get_db_block] findInst $name]
}
for { set round 1 } { $round <= 10 } { incr round } {
  estimate_parasitics -placement
  set grown 0
  foreach inst $clock_buffers {
    if { [clock_net_slew $inst] > 0.120 } {
      incr grown [upsize_clock_buffer $inst]
    }
  }
  puts "Core clock buffer sizing after the balance, round $round: $grown of [llength $clock_buffers] buffers grown"
  if { $grown == 0 } {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# Report the core SRAM clock pins against the registers' mean
set mean [clock_arrival $core_pins]
set early {}
foreach pin $macro_pins {
  if { "core_clk" in [get_name [get_property $pin clocks]] } {
    lappend early [expr { $mean - [get_property $pin arrival_max_rise] }]
  }
}
puts [format "Core SRAM clock pins before the registers' mean: %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

# Report the core clock gates that stand far from their registers
# Each gate should stand among the registers that its branch clocks
# (flow/clock_trunk.tcl); a gate more than 150 um from their middle is
# listed with that distance.
proc gated_registers { net depth } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if { $output != "NULL" && [$output getNet] != "NULL" && $depth < 12 } {
      set pins [concat $pins [gated_registers [$output getNet] [expr { $depth + 1 }]]]
    } elseif { $output == "NULL" && ![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
      lappend pins $iterm
    }
  }
  return $pins
}
set far_gates 0
set gate_count 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"] -filter "name == CLK"] {
  if { "core_clk" ni [get_name [get_property $pin clocks]] } {
    continue
  }
  set gate [[sta::sta_to_db_pin $pin] getInst]
  set registers [gated_registers [[$gate findITerm GCLK] getNet] 0]
  if { $registers == {} } {
    continue
  }
  incr gate_count
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  lassign [$gate getLocation] gate_x gate_y
  set distance [ord::dbu_to_microns [expr { int(abs($sum_x / [llength $registers] - $gate_x) + abs($sum_y / [llength $registers] - $gate_y)) }]]
  if { $distance > 150 } {
    puts [format "Clock gate %s: %.0f um from the middle of its %d registers" [$gate getName] $distance [llength $registers]]
    incr far_gates
  }
}
puts "Core clock gates more than 150 um from the middle of their registers: $far_gates of $gate_count"

# Stop on a slow clock pin
# Sign-off allows 150 ps at the typical corner, and a slow-corner estimate
# above 0.15 ns leaves too little for the routed wires.
set worst_slew 0.0
set worst_pin {}
foreach pin [concat [all_registers -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"] -filter "name == CLK"]] {
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "Worst clock pin slew: %.3f ns at %s" $worst_slew $worst_pin]
if { $worst_slew > 0.150 } {
  utl::error FLW 978 [format "Clock pin %s has a slew of %.3f ns at the slow corner." $worst_pin $worst_slew]
}

# Time the ports against the built tree
# SDC_FILE is unset in this stage, so the flow passes the path as CLOCK_TREE_SDC.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold at both corners, leaving out the pixel outputs
# With both corners in one session, the forwarded pix_clk takes latency from
# both, and its outputs show misses of about 2.7 ns in setup and 2.5 ns in
# hold that neither corner has alone. The pixel clock's delay cells set their
# window, which is judged one corner at a time.
# The exception stays in the stage's SDC, so that repair after global
# routing leaves them out too; sign-off times them from its own constraints.
set pixel_outputs [get_ports {pix_valid pix_sot pix_data[*]}]
set_false_path -to $pixel_outputs

# Delay the data into the core domain from the link domain
# In scan capture both domains take the test clock, and the link tree
# arrives about 0.8 ns before the core tree, so the paths into the core
# domain's synchronizers missed hold by up to 0.23 ns in r04-route. Their
# functional bound is the 8.47 ns set_max_delay, so a delay cell in front of
# each endpoint costs nothing there.
set crossing_loads {}
foreach path [find_timing_paths -from [get_clocks link_clk] -to [get_clocks core_clk] -path_delay max \
  -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set endpoint [get_property $path endpoint]
  if { [get_property $endpoint direction] == "input" } {
    lappend crossing_loads [get_full_name $endpoint]
  }
}
set crossing_loads [lsort -unique $crossing_loads]
foreach load $crossing_loads {
  lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] found x y
  if { !$found } {
    lassign [[[sta::sta_to_db_pin [get_pins $load]] getInst] getLocation] x y
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $load] \
    -buffer_name crossing_delay -net_name crossing_delay \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "Link-to-core endpoints given a delay cell: [llength $crossing_loads]"
estimate_parasitics -placement

repair_timing_helper

# Legalize the balance and repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the worst slack of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_property $clock sources]
  if { [get_ports -quiet [get_full_name $source]] != {} && [get_property $source direction] == "output" } {
    puts [format "Post-tree %-8s forwarded, judged one corner at a time" $name]
    continue
  }
  foreach { delay check } { max setup min hold } {
    set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
    if { $paths == {} } {
      puts [format "Post-tree %-8s %-5s no paths" $name $check]
      continue
    }
    puts [format "Post-tree %-8s %-5s %7.3f ns" $name $check [get_property [lindex $paths 0] slack]]
  }
}
