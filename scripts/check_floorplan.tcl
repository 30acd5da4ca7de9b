# Floorplan check

# Usage, from the project root:
#   PLACED_DB=build/flow/results/ihp-sg13g2/sanetsch/base/3_place.odb \
#     openroad -exit -no_splash scripts/check_floorplan.tcl
# PINOUT names the pinout table that the pads must match (doc/pinout.rst).

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set placed_db [file join $project_dir build/flow/results/ihp-sg13g2/sanetsch/base/3_place.odb]
if { [info exists ::env(PLACED_DB)] } {
  set placed_db [file normalize $::env(PLACED_DB)]
}

set target_utilization 54.0
set utilization_tolerance 1.0
set halo 40.0
set pin_clearance 100.0
set pad_pitch 80.0
set failures 0

proc report { result item detail } {
  if { $result == "FAIL" } {
    incr ::failures
  }
  puts [format "%-5s %-28s %s" $result $item $detail]
}

proc check { condition item detail } {
  set result [uplevel 1 [list expr $condition]]
  report [expr { $result ? "PASS" : "FAIL" }] $item $detail
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# Read the flow settings
puts "Reading flow/config.mk"
set settings {}
set config [open [file join $project_dir flow/config.mk]]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

check { [dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] == "Metal5" } \
  settings/max_layer "MAX_ROUTING_LAYER = [expr { [dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : {unset} }]"
check { [dict exists $settings DONT_BUFFER_PORTS] && [dict get $settings DONT_BUFFER_PORTS] == 1 } \
  settings/port_buffers "DONT_BUFFER_PORTS must be 1 with a pad ring"
check { [dict exists $settings DONT_USE_CELLS] && "sg13g2_IOPad*" in [dict get $settings DONT_USE_CELLS] } \
  settings/pad_cells "sg13g2_IOPad* must be in DONT_USE_CELLS"
set halo_setting [expr { [dict exists $settings MACRO_PLACE_HALO] ? [dict get $settings MACRO_PLACE_HALO] : {0 0} }]
check { [lindex $halo_setting 0] >= $halo && [lindex $halo_setting 1] >= $halo } \
  settings/halo "MACRO_PLACE_HALO = $halo_setting"

# Read the pad list
puts "Reading flow/pad_ring.tcl"
set pad_ring [open [file join $project_dir flow/pad_ring.tcl]]
set pad_ring_text [read $pad_ring]
close $pad_ring
foreach side {west east north south} {
  if { ![regexp "set ${side}_pads \{(\[^\}\]*)\}" $pad_ring_text -> listed] } {
    report FAIL pads/list "no ${side}_pads in flow/pad_ring.tcl"
    set listed {}
  }
  dict set pad_list $side [regexp -all -inline {\S+} $listed]
}

# Load the placed design
puts "Reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $core_width $core_height]

puts "Checking the pad ring"

# Name each pad by its port, or by its instance for a supply pad, and note
# each pad's kind: its port or its supply
set supply_kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  if { [dict exists $supply_kinds $master] } {
    set name [$inst getName]
    set kind [dict get $supply_kinds $master]
  } else {
    set name "unconnected:[$inst getName]"
    set net [[$inst findITerm pad] getNet]
    if { $net != "NULL" && [llength [$net getBTerms]] == 1 } {
      set name [[lindex [$net getBTerms] 0] getName]
    }
    set kind $name
  }
  set box [$inst getBBox]
  if { [$box xMax] <= [$core xMin] } {
    dict lappend pads west [list [$box yMin] [$box yMax] $name $kind]
  } elseif { [$box xMin] >= [$core xMax] } {
    dict lappend pads east [list [$box yMin] [$box yMax] $name $kind]
  } elseif { [$box yMax] <= [$core yMin] } {
    dict lappend pads south [list [$box xMin] [$box xMax] $name $kind]
  } else {
    dict lappend pads north [list [$box xMin] [$box xMax] $name $kind]
  }
}

# Compare each side with the pad list, and check gaps and slots
set slots [expr { int(($core_width + 90.0) / $pad_pitch) }]
foreach side {west east north south} {
  set placed [lsort -integer -index 0 [expr { [dict exists $pads $side] ? [dict get $pads $side] : {} }]]
  set names {}
  set kinds {}
  set abutting 0
  set previous_end {}
  foreach pad $placed {
    lappend names [lindex $pad 2]
    lappend kinds [lindex $pad 3]
    if { $previous_end != {} && [lindex $pad 0] - $previous_end < [ord::microns_to_dbu 1.0] } {
      incr abutting
    }
    set previous_end [lindex $pad 1]
  }
  dict set placed_kinds $side $kinds
  set listed [dict get $pad_list $side]
  set order_detail "[llength $names] pads placed, [llength $listed] listed"
  foreach placed_name $names listed_name $listed position [lsearch -all $names *] {
    if { $placed_name != $listed_name } {
      append order_detail ", slot [expr { $position + 1 }] holds $placed_name for $listed_name"
      break
    }
  }
  check { $names == $listed } pads/order/$side $order_detail
  check { $abutting == 0 } pads/gaps/$side "$abutting pads abut their neighbour"
  check { [llength $names] <= $slots } pads/slots/$side "[llength $names] pads in $slots slots"
}

# Check the pads against the pin plan
set expected_side {}
foreach port {core_clk core_rst_n link_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]
              mbist_start mbist_done mbist_fail status_error} {
  dict set expected_side $port south
}
foreach port {rx_clk rx_valid rx_afull} {
  dict set expected_side $port west
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set expected_side "rx_data\[$bit\]" west
  dict set expected_side "pix_data\[$bit\]" east
  dict set expected_side "pix_data\[[expr { $bit + 16 }]\]" north
}
foreach port {pix_clk pix_valid pix_sot} {
  dict set expected_side $port east
}
set misplaced {}
set found {}
foreach side {west east north south} {
  foreach name [dict get $placed_kinds $side] {
    if { [dict exists $expected_side $name] } {
      dict incr found $name
      if { [dict get $expected_side $name] != $side } {
        lappend misplaced "$name on $side"
      }
    }
  }
}
set missing {}
foreach port [dict keys $expected_side] {
  if { ![dict exists $found $port] || [dict get $found $port] != 1 } {
    lappend missing $port
  }
}
check { [llength $misplaced] == 0 } pads/sides "[llength $misplaced] signal pads on the wrong side $misplaced"
check { [llength $missing] == 0 } pads/signals "[llength $missing] of 67 ports without exactly one pad $missing"

set south [dict get $placed_kinds south]
check { [lindex $south 0] == "core_clk" && [lindex $south 1] == "VSS" } pads/core_clk \
  "core_clk in the westmost south slot with VSS beside it"
check { [lindex [dict get $placed_kinds east] end] == "pix_clk" } pads/pix_clk "pix_clk at the north end of the east side"
set north [dict get $placed_kinds north]
set first_signal [lsearch -regexp $north {^pix_data}]
check { $first_signal >= 0 && [llength [lsearch -all -regexp [lrange $north $first_signal end] {^(VDD|VSS|IOVDD|IOVSS)$}]] == 0 } \
  pads/north "pix_data\[31:16\] in the eastmost signal slots, supplies to the west"

set supply_plan {west {1 1 1 0} east {1 1 0 1} north {2 2 1 1} south {2 2 2 2}}
foreach side {west east north south} {
  set counts {}
  foreach supply {VDD VSS IOVDD IOVSS} {
    lappend counts [llength [lsearch -all -exact [dict get $placed_kinds $side] $supply]]
  }
  check { $counts == [dict get $supply_plan $side] } pads/supplies/$side "VDD VSS IOVDD IOVSS: $counts"
}

# Read the pinout's pad table
set pinout_file [file join $project_dir doc/pinout.rst]
if { [info exists ::env(PINOUT)] } {
  set pinout_file [file normalize $::env(PINOUT)]
}
puts "Reading $pinout_file"
set listed_pads {}
set differences {}
if { [catch { open $pinout_file } pinout] } {
  report FAIL pads/pinout "no pinout at $pinout_file"
} else {
  foreach line [split [read $pinout] "\n"] {
    if { [regexp {^(west|east|north|south)\s+(\d+)\s+([A-Za-z]\S*)\s+(\S+)\s+([a-z]+)\s+(\S+)\s+(\S+)\s*$} $line -> \
            side slot cell signal direction x y] } {
      if { [dict exists $listed_pads $side,$slot] } {
        lappend differences "$side slot $slot is listed twice in the pinout"
      }
      dict set listed_pads $side,$slot [list $cell $signal $direction $x $y]
    }
  }
  close $pinout
}

# Compare every pad with its row. The bond pads are placed with the pad
# ring, so their centres are compared whenever the database holds them.
source [file join $project_dir scripts/pad_table.tcl]
set placed_pads [pad_table $block]
set bonded 0
foreach row $placed_pads {
  if { [llength $row] == 7 } {
    incr bonded
  }
}
if { $bonded == 0 } {
  puts "NOTE  pads/bond_pads               no bond pads in $placed_db, centres not compared"
}
set unlisted $listed_pads
foreach row $placed_pads {
  lassign $row side slot cell signal direction x y
  if { ![dict exists $listed_pads $side,$slot] } {
    lappend differences "$side slot $slot ($signal) is not in the pinout"
    continue
  }
  dict unset unlisted $side,$slot
  lassign [dict get $listed_pads $side,$slot] listed_cell listed_signal listed_direction listed_x listed_y
  if { $cell != $listed_cell || $signal != $listed_signal || $direction != $listed_direction } {
    lappend differences "$side slot $slot holds $cell $signal $direction, the pinout $listed_cell $listed_signal $listed_direction"
  } elseif { $bonded > 0 && ($x == {} || abs($x - $listed_x) > 0.005 || abs($y - $listed_y) > 0.005) } {
    lappend differences "$side slot $slot ($signal) has its bond pad at ($x, $y) um, the pinout at ($listed_x, $listed_y)"
  }
}
foreach key [dict keys $unlisted] {
  lappend differences "[join [split $key ,] " slot "] ([lindex [dict get $unlisted $key] 1]) is in the pinout only"
}
check { [llength $differences] == 0 && [dict size $listed_pads] > 0 } pads/pinout \
  "[llength $placed_pads] pads, [dict size $listed_pads] rows in the pinout, $bonded bond pads, [llength $differences] differences"
foreach difference [lrange $differences 0 9] {
  puts "      $difference"
}

# Find the macros by kind, in index order
puts "Checking the macros"
proc find_macros { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}
set banks [find_macros *coef_bank*]
set transposes [find_macros *transpose*]
set commit_buffers [find_macros *commit_buffer*]
set payload [find_macros *payload_fifo*]
check { [llength $banks] == 6 && [llength $transposes] == 2 && [llength $commit_buffers] == 2 && [llength $payload] == 1 } \
  macros/count "[llength $banks] banks, [llength $transposes] transpose, [llength $commit_buffers] commit, [llength $payload] payload"

# Check each macro's orientation and the edge that its pins face
set expected_orient {}
foreach bank $banks index {0 1 2 3 4 5} {
  dict set expected_orient $bank [expr { $index % 2 == 0 ? "R0" : "MX" }]
}
foreach macro [list [lindex $transposes 0] [lindex $commit_buffers 1]] {
  dict set expected_orient $macro R0
}
foreach macro [list [lindex $transposes 1] [lindex $commit_buffers 0] [lindex $payload 0]] {
  dict set expected_orient $macro MX
}
set macros [concat $banks $transposes $commit_buffers $payload]
foreach macro $macros {
  set box [$macro getBBox]
  set pins_y {}
  foreach iterm [$macro getITerms] {
    if { [$iterm getSigType] == "SIGNAL" } {
      set pin_box [$iterm getBBox]
      lappend pins_y [$pin_box yMin] [$pin_box yMax]
    }
  }
  set pins_y [lsort -integer $pins_y]
  if { [lindex $pins_y 0] == [$box yMin] } {
    dict set pin_edge $macro south
  } elseif { [lindex $pins_y end] == [$box yMax] } {
    dict set pin_edge $macro north
  } else {
    dict set pin_edge $macro none
  }
  set orient [$macro getOrient]
  set wanted [expr { [dict exists $expected_orient $macro] ? [dict get $expected_orient $macro] : "R0 or MX" }]
  check { $orient == $wanted } macros/orient/[$macro getName] "$orient, pins face [dict get $pin_edge $macro]"
}

# Check the arrangement: bank rows facing across the channel, transposes
# northwest, commit buffers northeast, payload FIFO by the west pads
if { [llength $banks] == 6 && [llength $transposes] == 2 && [llength $commit_buffers] == 2 && [llength $payload] == 1 } {
  set upper {}
  set lower {}
  foreach bank $banks index {0 1 2 3 4 5} {
    lappend [expr { $index % 2 == 0 ? "upper" : "lower" }] [$bank getBBox]
  }
  set rows_aligned 1
  foreach top $upper bottom $lower {
    if { [$top yMin] != [[lindex $upper 0] yMin] || [$bottom yMin] != [[lindex $lower 0] yMin]
         || [$top xMin] != [$bottom xMin] } {
      set rows_aligned 0
    }
  }
  set channel [um [expr { [[lindex $upper 0] yMin] - [[lindex $lower 0] yMax] }]]
  check { $rows_aligned && $channel >= $pin_clearance } macros/bank_rows "two rows of three, channel $channel um"

  set core_middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
  set upper_top [[lindex $upper 0] yMax]
  set lower_bottom [[lindex $lower 0] yMin]
  set transpose_ok [expr { [[[lindex $transposes 0] getBBox] yMin] > [[[lindex $transposes 1] getBBox] yMax] }]
  foreach macro $transposes {
    set box [$macro getBBox]
    if { [$box xMax] > $core_middle_x || [$box yMin] < $upper_top } {
      set transpose_ok 0
    }
  }
  check { $transpose_ok } macros/transposes "stacked in the northwest, above the bank rows"
  set commit_ok [expr { [[[lindex $commit_buffers 1] getBBox] yMin] > [[[lindex $commit_buffers 0] getBBox] yMax] }]
  foreach macro $commit_buffers {
    set box [$macro getBBox]
    if { [$box xMin] < $core_middle_x || [$box yMin] < $upper_top } {
      set commit_ok 0
    }
  }
  check { $commit_ok } macros/commit "stacked in the northeast, above the bank rows"
  set box [[lindex $payload 0] getBBox]
  check { [$box xMax] < $core_middle_x && [$box yMax] <= $lower_bottom } macros/payload "west of the middle, below the bank rows"
}

# Check the halo between macros and the clearance in front of each pin edge
set halo_dbu [ord::microns_to_dbu $halo]
set clearance_dbu [ord::microns_to_dbu $pin_clearance]
foreach macro $macros {
  set box [$macro getBBox]
  set closest {}
  foreach other $macros {
    if { $other == $macro } {
      continue
    }
    set other_box [$other getBBox]
    set dx [expr { max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax], 0) }]
    set dy [expr { max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax], 0) }]
    lappend closest [expr { max($dx, $dy) }]
  }
  set spacing [um [tcl::mathfunc::min {*}$closest]]
  check { $spacing >= $halo } macros/halo/[$macro getName] "nearest macro $spacing um away"

  if { [dict get $pin_edge $macro] == "south" } {
    set front [list [$box xMin] [expr { [$box yMin] - $clearance_dbu }] [$box xMax] [$box yMin]]
  } else {
    set front [list [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $clearance_dbu }]]
  }
  lassign $front front_x0 front_y0 front_x1 front_y1
  set blocked [expr { $front_y0 < [$core yMin] || $front_y1 > [$core yMax] }]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $macro && [$other_box xMin] < $front_x1 && [$other_box xMax] > $front_x0
         && [$other_box yMin] < $front_y1 && [$other_box yMax] > $front_y0 } {
      set blocked 1
    }
  }
  check { !$blocked } macros/pin_clearance/[$macro getName] "$pin_clearance um clear in front of the pins"
}

# Count the Metal5 tracks over each SRAM that the grid's straps leave free
set metal5 [[ord::get_db_tech] findLayer Metal5]
set track_grid [$block findTrackGrid $metal5]
set blocking_reach [expr { [$metal5 getSpacing] + [$metal5 getWidth] / 2 }]
set straps {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [$shape getTechLayer] == $metal5 } {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set tracks 0
  set free 0
  foreach y [$track_grid getGridY] {
    if { $y < [$box yMin] || $y > [$box yMax] } {
      continue
    }
    incr tracks
    set blocked 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if { $x0 < [$box xMax] && $x1 > [$box xMin] && $y > $y0 - $blocking_reach && $y < $y1 + $blocking_reach } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      incr free
    }
  }
  set free_share [expr { $tracks > 0 ? 100.0 * $free / $tracks : 0.0 }]
  check { $free_share >= 70.0 } grid/metal5/[$macro getName] [format "%.0f%% of %d Metal5 tracks free" $free_share $tracks]
}

# Check that no standard cell lies in a macro halo
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if { [$cell xMax] > [$box xMin] - $halo_dbu && [$cell xMin] < [$box xMax] + $halo_dbu
         && [$cell yMax] > [$box yMin] - $halo_dbu && [$cell yMin] < [$box yMax] + $halo_dbu } {
      incr intruders
      break
    }
  }
}
check { $intruders == 0 } macros/keep_out "$intruders cells within $halo um of a macro"

# Sum the cell area of the netlist, counting each flop at its scan twin's
# area until scan is inserted. The resizer and the tree builder name their
# own cells with the prefixes below, and those are counted apart.
puts "Checking utilization"
set added_pattern {^(place|wire|max_cap|max_length|fanout|load_slew|rebuffer|split|hold|clkbuf|clkload|input|output|delaybuf|spare)[0-9_]}
set netlist_area 0.0
set scan_area 0.0
set added_area 0.0
set macro_area 0.0
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { ![$master isCore] || [regexp {_(fill|decap|antennanp)} [$master getName]] } {
    continue
  }
  if { [regexp $added_pattern [$inst getName]] } {
    set added_area [expr { $added_area + $area }]
    continue
  }
  set netlist_area [expr { $netlist_area + $area }]
  set scan_twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] {sg13g2_sdf}]]
  if { [$master findMTerm SCD] != "NULL" } {
    lappend scan_flops $inst
  } elseif { [string match sg13g2_df* [$master getName]] && $scan_twin != "NULL" } {
    incr plain_flops
    set area [expr { [um [$scan_twin getWidth]] * [um [$scan_twin getHeight]] }]
  }
  set scan_area [expr { $scan_area + $area }]
}
set core_area [expr { $core_width * $core_height }]
set utilization [expr { 100.0 * ($scan_area + $macro_area) / $core_area }]
set placed_utilization [expr { 100.0 * ($netlist_area + $added_area + $macro_area) / $core_area }]
set sized_side [expr { sqrt(($scan_area + $macro_area) / ($target_utilization / 100.0)) }]
puts [format "Cells %.0f um2 (%d flops without scan), with scan %.0f um2, added by repair %.0f um2, macros %.0f um2" \
  $netlist_area $plain_flops $scan_area $added_area $macro_area]
puts [format "Placed utilization with repair %.1f%%, core side for %.0f%%: %.0f um" \
  $placed_utilization $target_utilization $sized_side]
check { abs($utilization - $target_utilization) <= $utilization_tolerance } utilization \
  [format "%.1f%% of the core, target %.0f%%" $utilization $target_utilization]

# Trace the scan chains from scan_in to scan_out, through scan flops and
# through the buffers and lockup latches between them
puts "Checking scan chains"
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc passes_data { iterm } {
  set inst [$iterm getInst]
  set inputs 0
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      incr inputs
    }
  }
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr { $inputs == 1 || ([string match sg13g2_dl* $master] && $pin == "D") }]
}

proc next_link { net end_net depth } {
  if { $net == "NULL" } {
    return {}
  }
  if { $net == $end_net } {
    return END
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD" } {
      return [$iterm getInst]
    }
  }
  if { $depth > 0 } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [passes_data $iterm] } {
        set found [next_link [output_net [$iterm getInst]] $end_net [expr { $depth - 1 }]]
        if { $found != {} } {
          return $found
        }
      }
    }
  }
  return {}
}

proc pad_core_net { port pin } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  return NULL
}

if { [llength $scan_flops] == 0 } {
  puts "NOTE  scan/chains                  no scan flops yet, chains not traced"
} else {
  set on_chain 0
  foreach index {0 1} {
    set net [pad_core_net "scan_in\[$index\]" p2c]
    set end_net [pad_core_net "scan_out\[$index\]" c2p]
    set length 0
    set link [next_link $net $end_net 8]
    while { $link != {} && $link != "END" && $length <= [llength $scan_flops] } {
      incr length
      set link [next_link [output_net $link] $end_net 8]
    }
    set on_chain [expr { $on_chain + $length }]
    check { $link == "END" && $length > 0 } scan/chain$index "$length flops from scan_in\[$index\] to scan_out\[$index\]"
  }
  check { $on_chain == [llength $scan_flops] } scan/flops "$on_chain of [llength $scan_flops] scan flops on the two chains"
}

# Summarize
if { $failures > 0 } {
  puts "FLOORPLAN FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN PASS"
