# Spare cell groups

# Usage, from the project root:
#   FINAL_DB=build/flow/results/ihp-sg13g2/sanetsch/base/6_final.odb \
#     openroad -exit -no_splash scripts/spare_report.tcl
# Spares are the cells named spare_<group>_*. Fails when they make up less
# than 2% of the cell area, or when a flip-flop lies over 150 um from the
# centre of every group. After an ECO it also reports the spares still free
# per type, but those figures judge nothing.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [file join $project_dir build/flow/results/ihp-sg13g2/sanetsch/base/6_final.odb]
if { [info exists ::env(FINAL_DB)] } {
  set database [file normalize $::env(FINAL_DB)]
}
set min_share 2.0
set max_distance 150.0

proc fail { message } {
  puts "FAIL  $message"
  exit 1
}

# Read the database and the standard cells
if { ![file exists $database] } {
  fail "no database $database"
}
puts "Reading slow-corner Liberty"
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, leaving out fill and decap, and the spares in it
puts "Summing cell areas"
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] == "CORE_SPACER" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^spare_([0-9]+)_} [$inst getName] -> group] } {
    set spare_area [expr { $spare_area + $area }]
    incr spare_cells
    set box [$inst getBBox]
    dict lappend members $group [list \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
}
if { $spare_cells == 0 } {
  fail "no spare cells in $database"
}

# Find the centre of each group
set centres {}
dict for { group points } $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  lappend centres [list $group [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}
puts [format "Spare cells: %d in %d groups, %.0f um2" $spare_cells [llength $centres] $spare_area]

# Measure each flip-flop's distance to the nearest group
puts "Measuring flip-flop distances"
set flops 0
set flop_points {}
set farthest 0.0
set farthest_flop {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![[$inst getMaster] isCore] || [string match spare_* [$inst getName]] } {
    continue
  }
  incr flops
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  lappend flop_points [list $x $y [$inst getName]]
  set nearest {}
  foreach centre $centres {
    lassign $centre group centre_x centre_y
    set distance [expr { hypot($centre_x - $x, $centre_y - $y) }]
    if { $nearest == {} || $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $nearest > $farthest } {
    set farthest $nearest
    set farthest_flop [$inst getName]
  }
}
if { $flops == 0 } {
  fail "no flip-flops in $database"
}

# Tell tie nets from signal nets
proc is_tie_net { net } {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return 1
    }
  }
  return 0
}

# Return the instances that a net drives, and the count of its ports
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] != "OUTPUT" } {
      lappend loads [[$iterm getInst] getName]
    }
  }
  return [list $loads [llength [$net getBTerms]]]
}

# Find the used logic spares and flops
# A spare is used when an output drives a load or a logic input leaves the
# ties. The flops' clock pins are left out, because every spare flop is
# clocked from the start.
puts "Finding used spares"
set clock_pins [dict create]
set spare_kind [dict create]
set spare_used [dict create]
set ties {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([0-9]+)_} [$inst getName] -> group] } {
    continue
  }
  set master [$inst getMaster]
  set kind [regsub {^sg13g2_} [$master getName] {}]
  set name [$inst getName]
  dict set spare_kind $name [list $kind $group $inst]
  if { [string match tie* $kind] } {
    lappend ties $inst
    continue
  }
  if { ![dict exists $clock_pins $kind] } {
    dict set clock_pins $kind {}
    foreach pin [get_lib_pins -quiet */[$master getName]/*] {
      if { [get_property $pin is_register_clock] } {
        dict lappend clock_pins $kind [get_name $pin]
      }
    }
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] != "SIGNAL" || [lsearch -exact [dict get $clock_pins $kind] [$mterm getName]] >= 0 } {
      continue
    }
    set net [$iterm getNet]
    if { [$mterm getIoType] == "INPUT" } {
      if { $net == "NULL" } {
        puts "  $name/[$mterm getName] is unconnected, counted as used"
        set used 1
      } elseif { ![is_tie_net $net] } {
        set used 1
      }
    } elseif { $net != "NULL" } {
      lassign [net_loads $net] loads ports
      if { [llength $loads] > 0 || $ports > 0 } {
        set used 1
      }
    }
  }
  dict set spare_used $name $used
}

# Count a tie cell as used when it feeds anything but free spares
foreach inst $ties {
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getIoType] != "OUTPUT" || $net == "NULL" } {
      continue
    }
    lassign [net_loads $net] loads ports
    if { $ports > 0 } {
      set used 1
    }
    foreach load $loads {
      if { ![dict exists $spare_used $load] || [dict get $spare_used $load] } {
        set used 1
      }
    }
  }
  dict set spare_used [$inst getName] $used
}

# Count the spares left per type and the groups that hold them
set kinds {}
set totals [dict create]
set left [dict create]
set left_groups [dict create]
set free_area 0.0
dict for { name entry } $spare_kind {
  lassign $entry kind group inst
  if { [lsearch -exact $kinds $kind] < 0 } {
    lappend kinds $kind
    dict set left $kind 0
    dict set left_groups $kind {}
  }
  dict incr totals $kind
  if { ![dict get $spare_used $name] } {
    dict incr left $kind
    dict set left_groups $kind $group 1
    set master [$inst getMaster]
    set free_area [expr { $free_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}

# Measure each flip-flop's distance to the nearest group with a spare left
set centre_of [dict create]
foreach centre $centres {
  dict set centre_of [lindex $centre 0] [lrange $centre 1 2]
}
puts "Spares left per type"
puts [format "  %-12s %6s %6s %6s  %s" type total used left "farthest flip-flop from a group with one left"]
foreach kind [lsort $kinds] {
  set total [dict get $totals $kind]
  set count [dict get $left $kind]
  set groups [dict keys [dict get $left_groups $kind]]
  set reach "none left"
  if { $count > 0 && ![string match tie* $kind] } {
    set worst 0.0
    set worst_flop {}
    foreach point $flop_points {
      lassign $point x y name
      set nearest {}
      foreach group $groups {
        lassign [dict get $centre_of $group] centre_x centre_y
        set distance [expr { hypot($centre_x - $x, $centre_y - $y) }]
        if { $nearest == {} || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest > $worst } {
        set worst $nearest
        set worst_flop $name
      }
    }
    set reach [format "%.1f um (%s), %d groups" $worst $worst_flop [llength $groups]]
  } elseif { $count > 0 } {
    set reach [format "%d groups" [llength $groups]]
  }
  puts [format "  %-12s %6d %6d %6d  %s" $kind $total [expr { $total - $count }] $count $reach]
}
puts [format "Unused spares: %.0f um2, %.2f%% of %.0f um2 of cells" \
  $free_area [expr { 100.0 * $free_area / $cell_area }] $cell_area]

# Judge both figures
set share [expr { 100.0 * $spare_area / $cell_area }]
set failures 0
set result [expr { $share >= $min_share ? "PASS" : "FAIL" }]
if { $result == "FAIL" } {
  incr failures
}
puts [format "%-5s spare area   %.2f%% of %.0f um2 of cells, at least %.1f%%" $result $share $cell_area $min_share]
set result [expr { $farthest <= $max_distance ? "PASS" : "FAIL" }]
if { $result == "FAIL" } {
  incr failures
}
puts [format "%-5s spare reach  %d flip-flops, farthest %.1f um from a group (%s), at most %.0f um" \
  $result $flops $farthest $farthest_flop $max_distance]
exit [expr { $failures > 0 }]
