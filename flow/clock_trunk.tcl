# Clock trunk, H-tree and pixel clock branch

set block [ord::get_db_block]

# Index the row segments by their lower edge
# The rows are cut under every macro and its halo, so a site inside a row
# segment is free for a pre-placed buffer.
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [$site getWidth]
set ::row_height [$site getHeight]
set ::row_bottom [[$block getCoreArea] yMax]
set ::row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set ::row_bottom [expr { min($::row_bottom, [$box yMin]) }]
}
set ::taken {}
set ::clock_cells {}
# Cells fixed before the tree, the SRAM input diodes (flow/macro_diodes.tcl),
# hold their sites
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED}
       && [string match CORE* [[$inst getMaster] getType]] } {
    set box [$inst getBBox]
    lappend ::taken [list [$box yMin] [$box xMin] [$box xMax]]
  }
}

# Return the site of a cell centred on a point, or nothing if it is not free
proc site_at { x y width } {
  set row_y [expr { $::row_bottom + (($y - $::row_bottom) / $::row_height) * $::row_height }]
  if { ![dict exists $::row_spans $row_y] } {
    return {}
  }
  foreach span [dict get $::row_spans $row_y] {
    lassign $span low high orient
    set site_x [expr { $low + (($x - $width / 2 - $low) / $::site_width) * $::site_width }]
    if { $site_x < $low || $site_x + $width > $high } {
      continue
    }
    foreach used $::taken {
      lassign $used used_y used_low used_high
      if { $used_y == $row_y && $site_x < $used_high && $site_x + $width > $used_low } {
        return {}
      }
    }
    return [list $site_x $row_y $orient]
  }
  return {}
}

# Find the free site nearest to a point, searching outwards in 5 um rings
proc nearest_site { x y width } {
  set step [ord::microns_to_dbu 5]
  for { set radius 0 } { $radius <= [ord::microns_to_dbu 400] } { incr radius $step } {
    set best {}
    set best_distance 0
    for { set along [expr { -$radius }] } { $along <= $radius } { incr along $step } {
      foreach { dx dy } [list $along [expr { -$radius }] $along $radius [expr { -$radius }] $along $radius $along] {
        set found [site_at [expr { $x + $dx }] [expr { $y + $dy }] $width]
        set distance [expr { hypot($dx, $dy) }]
        if { $found != {} && ($best == {} || $distance < $best_distance) } {
          set best $found
          set best_distance $distance
        }
      }
      if { $radius == 0 } {
        break
      }
    }
    if { $best != {} } {
      return $best
    }
  }
  utl::error FLW 971 "No free site within 400 um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])."
}

# Fix a cell at the free site nearest to a point
proc place_fixed { inst x y } {
  set width [[$inst getMaster] getWidth]
  lassign [nearest_site $x $y $width] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  lappend ::taken [list $site_y $site_x [expr { $site_x + $width }]]
  return [list $site_x $site_y]
}

# Place a buffer near a point and drive a new net of its own name
proc place_buffer { name cell x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  place_fixed $inst $x $y
  lappend ::clock_cells $inst
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Find a pad's core-side pin through its port
proc pad_iterm { port_name pin_name } {
  set port [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if { [[$pad getMaster] isPad] } {
      return [$pad findITerm $pin_name]
    }
  }
  utl::error FLW 972 "No pad on port $port_name."
}

# Locate a pin, or its instance where the pin has no shape
proc iterm_xy { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# List the outlines of the macros whose names match a pattern
proc macro_boxes { pattern } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { $boxes == {} } {
    utl::error FLW 973 "No macro matches $pattern."
  }
  return $boxes
}

# Place the link clock mux beside the rx_clk pad
set link_pad_pin [pad_iterm rx_clk p2c]
set mux_iterm {}
foreach iterm [[$link_pad_pin getNet] getITerms] {
  if { [$iterm getIoType] == "INPUT" } {
    set mux_iterm $iterm
  }
}
set mux [$mux_iterm getInst]
place_fixed $mux {*}[iterm_xy $link_pad_pin]
set link_net [[$mux findITerm X] getNet]

# Collect the core clock's sinks before the trunk takes over the pad's net
# The test clock mux is left out and fed from the trunk below.
set core_pad_pin [pad_iterm core_clk p2c]
set core_net [$core_pad_pin getNet]
set core_sinks {}
foreach iterm [$core_net getITerms] {
  if { [$iterm getIoType] != "INPUT" } {
    continue
  }
  if { [$iterm getInst] == $mux } {
    set mux_core_pin $iterm
  } else {
    lappend core_sinks $iterm
  }
}
if { ![info exists mux_core_pin] } {
  utl::error FLW 977 "The link clock mux takes no input from the core_clk pad."
}


# Find the south band, the refinement channel and its gaps
# The trunk runs east along the band below the payload FIFO, climbs through
# the first gap between the lower banks that lies east of the FIFO, and
# follows the channel to the centre, so that no leg crosses a macro on Metal4.
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
lassign [lindex [macro_boxes *payload_fifo*] 0] fifo_x0 fifo_y0 fifo_x1 fifo_y1
set banks [lsort -integer -index 1 [macro_boxes *coef_bank*]]
set lower_row [lsort -integer -index 0 [lrange $banks 0 2]]
set upper_row [lrange $banks 3 5]
set band_y [expr { ([$core yMin] + $fifo_y0) / 2 }]
set channel_y [expr { ([lindex $lower_row 0 3] + [lindex $upper_row 0 1]) / 2 }]
set gap_x {}
foreach left [lrange $lower_row 0 end-1] right [lrange $lower_row 1 end] {
  set middle [expr { ([lindex $left 2] + [lindex $right 0]) / 2 }]
  if { $gap_x == {} && $middle > $fifo_x1 } {
    set gap_x $middle
  }
}
if { $gap_x == {} } {
  utl::error FLW 974 "No gap between the lower banks east of the payload FIFO."
}

# Sample the trunk's path every 5 um and note where a buffer fits
set trunk_cell sg13g2_buf_16
set trunk_width [[[ord::get_db] findMaster $trunk_cell] getWidth]
lassign [iterm_xy $core_pad_pin] pad_x pad_y
set trunk_path [list [list $pad_x $band_y] [list $gap_x $band_y] [list $gap_x $channel_y] [list $centre_x $channel_y]]
set samples {}
set trunk_length 0
foreach from [lrange $trunk_path 0 end-1] to [lrange $trunk_path 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set leg [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  for { set along 0 } { $along < $leg } { incr along [ord::microns_to_dbu 5] } {
    set x [expr { $x0 + ($x1 - $x0) * $along / $leg }]
    set y [expr { $y0 + ($y1 - $y0) * $along / $leg }]
    lappend samples [list [expr { $trunk_length + $along }] $x $y [expr { [site_at $x $y $trunk_width] != {} }]]
  }
  incr trunk_length $leg
}

# Lay the trunk buffers at most 600 um apart
# Each buffer goes to the farthest free sample within reach of the last one.
# Where the path crosses a halo, the next buffer goes to the first free
# sample beyond it.
set trunk_step [ord::microns_to_dbu 600]
set trunk_net $core_net
set tree_nets [list $core_net]
set position {}
set count 0
while { $position == {} || $trunk_length - $position > $trunk_step } {
  set next {}
  foreach sample $samples {
    lassign $sample distance x y free
    if { !$free || ($position != {} && $distance <= $position) } {
      continue
    }
    if { $position != {} && $distance <= $position + $trunk_step } {
      set next $sample
      continue
    }
    if { $next == {} } {
      set next $sample
    }
    break
  }
  if { $next == {} } {
    break
  }
  lassign $next position x y
  set trunk_net [place_buffer core_clk_trunk_$count $trunk_cell $x $y $trunk_net]
  lappend tree_nets $trunk_net
  incr count
}
set root_net [place_buffer core_clk_htree_root $trunk_cell $centre_x $channel_y $trunk_net]
lappend tree_nets $root_net

# Feed the test clock mux from the first trunk buffer
# In scan test the mux passes core_clk to the link tree, which takes about
# as long from the mux as the rest of the core clock takes from the first
# trunk buffer, so both domains then see the edge at about the same time and
# captures between them keep their hold margin.
$mux_core_pin disconnect
$mux_core_pin connect [lindex $tree_nets 1]

# Branch the H-tree to 16 taps on a 4 x 4 grid over the core
# Each level halves its offset every second step, alternating east-west and
# north-south. Buffers sit at the free site nearest each ideal point, while
# the next level branches from the ideal point.
set core_width [expr { [$core xMax] - [$core xMin] }]
set core_height [expr { [$core yMax] - [$core yMin] }]
set level_offsets [list \
  [list [expr { $core_width / 4 }] 0] [list 0 [expr { $core_height / 4 }]] \
  [list [expr { $core_width / 8 }] 0] [list 0 [expr { $core_height / 8 }]]]
set branches [list [list $root_net $centre_x $centre_y]]
set level 0
foreach offset $level_offsets {
  incr level
  lassign $offset dx dy
  set next_branches {}
  foreach branch $branches {
    lassign $branch net x y
    foreach sign {-1 1} {
      set child_x [expr { $x + $sign * $dx }]
      set child_y [expr { $y + $sign * $dy }]
      set index [llength $next_branches]
      set name core_clk_htree_${level}_$index
      if { $level == [llength $level_offsets] } {
        set name core_clk_tap_$index
      }
      lappend next_branches [list [place_buffer $name $trunk_cell $child_x $child_y $net] $child_x $child_y]
    }
  }
  set branches $next_branches
  if { $level < [llength $level_offsets] } {
    foreach branch $branches {
      lappend tree_nets [lindex $branch 0]
    }
  }
}
set tap_nets {}
foreach branch $branches {
  lappend tap_nets [lindex $branch 0]
}
puts "Clock trunk: [llength $tree_nets] nets from the core_clk pad to [llength $tap_nets] taps"

# Find the tap nearest to each sink
set ::tap_points {}
foreach net $tap_nets {
  set box [[[$net getFirstOutput] getInst] getBBox]
  lappend ::tap_points [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc nearest_tap { iterm } {
  lassign [iterm_xy $iterm] x y
  set best {}
  set best_distance 0
  foreach tap $::tap_points {
    lassign $tap net tap_x tap_y
    set distance [expr { abs($x - $tap_x) + abs($y - $tap_y) }]
    if { $best == {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Split each clock gate by tap region and by cluster
# A gate whose registers lie nearer to several taps gets a copy for each of
# them, placed among its registers and fed from their tap, so that no gated
# net spans the core. Within a tap region the registers are cut further
# into clusters: two registers join one cluster where they lie at most
# 200 um apart and a macro does not stand across both L-shaped routes
# between them. Each cluster gets its own copy at the middle of its
# registers, or, where that middle falls on a macro or its halo, at the
# register nearest to it. A gate whose registers a macro splits would
# otherwise be legalized beside the macro, far from most of them, and its
# branch, routed round the macro, would arrive later than the balance can
# make up (r33-release: the self-test engine's capture registers, 0.635 ns
# of skew against the specification's 0.6 ns). A cluster of more
# than 32 registers is cut along its longer side into parts of 32 or fewer,
# because the tree below a larger gate is a level deeper than the rest. With
# parts of 64, the refine unit's output gate drove a four-level tree and its
# registers arrived 0.35 ns after the registers' mean (r07-release). The
# copies share the gate's enable and test enable.
set gate_limit 32
set gates_off_macros 0
set cluster_reach [ord::microns_to_dbu 200]
set ::halo_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 40]
    lappend ::halo_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $halo]
  }
}
# 1 where a straight segment crosses a macro's outline
proc crosses_macro { box ax ay bx by } {
  lassign $box x_min y_min x_max y_max
  return [expr { min($ax, $bx) < $x_max && max($ax, $bx) > $x_min && min($ay, $by) < $y_max && max($ay, $by) > $y_min }]
}
# 1 where a macro stands across both L-shaped routes between two points
proc macro_between { x1 y1 x2 y2 } {
  set first 0
  set second 0
  foreach box $::halo_boxes {
    if { [crosses_macro $box $x1 $y1 $x2 $y1] || [crosses_macro $box $x2 $y1 $x2 $y2] } {
      set first 1
    }
    if { [crosses_macro $box $x1 $y1 $x1 $y2] || [crosses_macro $box $x1 $y2 $x2 $y2] } {
      set second 1
    }
  }
  return [expr { $first && $second }]
}
# 1 where a point lies on a macro or its halo
proc on_macro { x y } {
  foreach box $::halo_boxes {
    lassign $box x_min y_min x_max y_max halo
    if { $x > $x_min - $halo && $x < $x_max + $halo && $y > $y_min - $halo && $y < $y_max + $halo } {
      return 1
    }
  }
  return 0
}
# Cut a list of {load x y} into clusters (single linkage, see above)
proc load_clusters { loads reach } {
  set count [llength $loads]
  set parent {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend parent $index
  }
  set root {{ parent index } {
    while { [lindex $parent $index] != $index } {
      set index [lindex $parent $index]
    }
    return $index
  }}
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $loads $i] - xi yi
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $loads $j] - xj yj
      if { abs($xi - $xj) + abs($yi - $yj) > $reach || [macro_between $xi $yi $xj $yj] } {
        continue
      }
      set ri [apply $root $parent $i]
      set rj [apply $root $parent $j]
      if { $ri != $rj } {
        lset parent [expr { max($ri, $rj) }] [expr { min($ri, $rj) }]
      }
    }
  }
  set clusters [dict create]
  for { set index 0 } { $index < $count } { incr index } {
    dict lappend clusters [apply $root $parent $index] [lindex $loads $index]
  }
  return [dict values $clusters]
}
set gate_copies 0
set ungated_sinks {}
foreach iterm $core_sinks {
  set gate [$iterm getInst]
  if { ![string match sg13g2_*lgcp_* [[$gate getMaster] getName]] } {
    lappend ungated_sinks $iterm
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach load [$gated_net getITerms] {
    if { [$load getIoType] == "INPUT" } {
      lassign [iterm_xy $load] x y
      dict lappend groups [nearest_tap $load] [list $load $x $y]
    }
  }

  set ranked {}
  dict for { tap loads } $groups {
    foreach cluster [load_clusters $loads $cluster_reach] {
      lappend ranked [list $tap [llength $cluster] $cluster]
    }
  }
  set parts {}
  foreach entry [lsort -integer -decreasing -index 1 $ranked] {
    lassign $entry tap - loads
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set loads [lsort -integer -index $axis $loads]
    set pieces [expr { ([llength $loads] + $gate_limit - 1) / $gate_limit }]
    set size [expr { ([llength $loads] + $pieces - 1) / $pieces }]
    for { set first 0 } { $first < [llength $loads] } { incr first $size } {
      lappend parts [list $tap [lrange $loads $first [expr { $first + $size - 1 }]]]
    }
  }

  foreach part $parts {
    lassign $part tap loads
    if { $part == [lindex $parts 0] } {
      set copy $gate
    } else {
      set suffix [incr gate_copies]
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$suffix"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$suffix"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach load $loads {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
      }
    }
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect $tap

    set sum_x 0
    set sum_y 0
    foreach load $loads {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set middle_x [expr { $sum_x / [llength $loads] }]
    set middle_y [expr { $sum_y / [llength $loads] }]
    if { [on_macro $middle_x $middle_y] } {
      set nearest {}
      foreach load $loads {
        set distance [expr { abs([lindex $load 1] - $middle_x) + abs([lindex $load 2] - $middle_y) }]
        if { $nearest == {} || $distance < [lindex $nearest 0] } {
          set nearest [list $distance [lindex $load 1] [lindex $load 2]]
        }
      }
      lassign $nearest - middle_x middle_y
      incr gates_off_macros
    }
    $copy setLocation $middle_x $middle_y
    $copy setPlacementStatus PLACED
  }
}
puts "Clock gates: $gate_copies copies added by tap region, cluster and size; $gates_off_macros placed at a register, their registers' middle being on a macro"

# Move every other core clock sink to its nearest tap
foreach iterm $ungated_sinks {
  set tap [nearest_tap $iterm]
  $iterm disconnect
  $iterm connect $tap
}
foreach net $tap_nets {
  puts "Clock tap [$net getName]: [expr { [llength [$net getITerms]] - 1 }] sinks"
}

# Route the trunk and the H-tree on Metal4 and Metal5 at double width and spacing
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -clock Metal4-Metal5

# Build the pixel clock branch beside the pix_clk pad
# The inverter joins the link tree as a sink among the pixel registers, so
# that its delay cells alone set the pixel clock's lag behind the data.
# Three cells of about 0.6 ns each at the slow corner put the receiver's
# edge near the middle of the pixel data eye.
set pixel_delay_cells 3
set pixel_pad_pin [pad_iterm pix_clk c2p]
set inverter [[[$pixel_pad_pin getNet] getFirstOutput] getInst]
if { ![string match sg13g2_inv_* [[$inverter getMaster] getName]] } {
  utl::error FLW 975 "The pix_clk pad is driven by [$inverter getName], not by an inverter."
}
if { [[$inverter findITerm A] getNet] != $link_net } {
  utl::error FLW 976 "The pix_clk inverter is not driven by the link clock mux."
}
lassign [place_fixed $inverter {*}[iterm_xy $pixel_pad_pin]] inverter_x inverter_y
set pixel_net [$pixel_pad_pin getNet]
$pixel_pad_pin disconnect
for { set index 0 } { $index < $pixel_delay_cells } { incr index } {
  set pixel_net [place_buffer pix_clk_delay_$index sg13g2_dlygate4sd3_1 $inverter_x $inverter_y $pixel_net]
}
set pixel_net [place_buffer pix_clk_driver sg13g2_buf_8 $inverter_x $inverter_y $pixel_net]
$pixel_pad_pin connect $pixel_net
puts "Pixel clock branch: inverter [$inverter getName] and $pixel_delay_cells delay cells\
  at ([ord::dbu_to_microns $inverter_x], [ord::dbu_to_microns $inverter_y])"

# Connect the new cells to the supplies
global_connect

# Keep repair away from the trunk and the H-tree
# The tap nets stay free, because the tree builder works below them, and so
# does the pixel clock branch, whose inverter the flow copies and the tree
# builder moves.
foreach inst $::clock_cells {
  if { [string match core_clk_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

# Hand the tree builder the taps, the link clock and every gated net
# cts.tcl reads CTS_ARGS after this script, so the list of nets, which
# depends on the netlist, is passed through it. The clustering limits are
# repeated as flags because CTS_ARGS replaces them.
set clock_nets [concat $tap_nets [list $link_net]]
for { set index 0 } { $index < [llength $clock_nets] } { incr index } {
  foreach iterm [[lindex $clock_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set clock_net_names {}
foreach net $clock_nets {
  lappend clock_net_names [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $clock_net_names]]
# The tree's buffers (SANETSCH_CTS_BUFFERS: buffer list, then the root and
# sink-cluster buffers); left empty, the tree builder infers them
if { [info exists ::env(SANETSCH_CTS_BUFFERS)] && [llength $::env(SANETSCH_CTS_BUFFERS)] > 0 } {
  lassign $::env(SANETSCH_CTS_BUFFERS) buffer_list root_buffer sink_buffer
  lappend ::env(CTS_ARGS) -buf_list $buffer_list -root_buf $root_buffer -sink_clustering_buffer $sink_buffer
  puts "Clock tree buffers: $buffer_list, root $root_buffer, sink clusters $sink_buffer"
}
puts "Clock tree nets: [llength $tap_nets] taps, link clock, [expr { [llength $clock_nets] - [llength $tap_nets] - 1 }] gated"
