# Core clock insertion delay and skew

# The skew figure counts the sinks that the plan names (section Clock
# tree): every register clock pin that core_clk reaches, gated or not, and
# every SRAM clock pin on core_clk, the BIST clock pins among them, since
# each shares its port's clock net. The SRAM pins are built to arrive 0.2 ns
# before the registers' mean and count with that offset. Clock gate clock
# pins are nodes of the tree, ahead of their registers by the gated
# branch, and are reported without being judged.

# Usage, from the project root:
#   CTS_DB=build/flow/results/ihp-sg13g2/sanetsch/base/4_cts.odb \
#     openroad -exit -no_splash scripts/clock_report.tcl
# SPEF reads extracted parasitics in place of placement estimates, for example
# sign-off's build/signoff/sanetsch/parasitics/slow_1p08V_125C.spef.
# MAX_INSERTION_NS and MAX_SKEW_NS may only tighten the limits.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_home /opt/orfs/flow
if { [info exists ::env(FLOW_HOME)] } {
  set flow_home $::env(FLOW_HOME)
}
set platform_dir [file join $flow_home platforms/ihp-sg13g2]
set sram_lib_dir [file join $::env(PDK_ROOT) ihp-sg13g2/libs.ref/sg13g2_sram/lib]
set database [file join $project_dir build/flow/results/ihp-sg13g2/sanetsch/base/4_cts.odb]
if { [info exists ::env(CTS_DB)] } {
  set database [file normalize $::env(CTS_DB)]
}
set sdc [file join $project_dir constraints/sanetsch_func.sdc]

set max_insertion 3.5
set max_skew 0.6
foreach { variable limit } { MAX_INSERTION_NS max_insertion MAX_SKEW_NS max_skew } {
  if { [info exists ::env($variable)] } {
    set $limit [expr { min([set $limit], $::env($variable)) }]
  }
}

proc fail { message } {
  puts "FAIL  $message"
  exit 1
}

# Read the slow corner
puts "Reading slow-corner Liberty"
foreach lib [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] {
  read_liberty $lib
}
if { ![file exists $database] } {
  fail "no database $database"
}
puts "Reading $database"
read_db $database
# The database escapes the brackets in instance names, and the timer's name
# patterns take brackets literally, so the escapes are dropped.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macros([$master getName]) 1
    lappend macro_cells [string map {\\ {}} [$inst getName]]
  }
}
foreach name [array names macros] {
  set lib [file join $platform_dir lib ${name}_slow_1p08V_125C.lib]
  if { ![file exists $lib] } {
    set lib [file join $sram_lib_dir ${name}_slow_1p08V_125C.lib]
  }
  if { ![file exists $lib] } {
    fail "no slow Liberty for macro $name"
  }
  read_liberty $lib
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if { [info exists ::env(SPEF)] } {
  puts "Reading $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Find the core clock and its pad
set clock [get_clocks -quiet core_clk]
if { $clock == {} } {
  fail "no clock core_clk"
}
set sources [get_property $clock sources]
if { [llength $sources] != 1 || [get_full_name $sources] != "core_clk" } {
  fail "core_clk is not defined on the core_clk port"
}
set block [ord::get_db_block]
set pad_net {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] isPad] } {
    set pad_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pad_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if { $pad_net == {} } {
  fail "no pad on the core_clk port"
}

# Collect the register clock pins that core_clk reaches, leaving out the macros
# all_registers also returns the link registers behind the test clock mux,
# which the functional constraints hand to the link clock.
set pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    continue
  }
  if { "core_clk" in [get_name [get_property $pin clocks]] } {
    lappend pins $pin
  }
}
if { $pins == {} } {
  fail "core_clk reaches no register"
}
set direct_pins 0
foreach pin $pins {
  if { [[sta::sta_to_db_pin $pin] getNet] == $pad_net } {
    incr direct_pins
  }
}
puts "Core clock: [llength $pins] register clock pins"

# Measure the rising edge at every register from the pad pin, midway between
# early and late arrival so that the 5% derate of the constraints cancels
# The board driver of the constraints takes the edge to the pad pin, and is
# left out.
proc arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late == {} || $early == {} || $late == "INF" || $early == "INF" } {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr { ($late + $early) / 2.0 }]
}
set pad_arrival [arrival $pad_pin]
puts [format "Core clock at the pad pin: %.3f ns after the board's edge" $pad_arrival]

# Sort a set of clock pins by insertion delay from the pad pin
proc latencies { pins } {
  set found {}
  foreach pin $pins {
    lappend found [list [expr { [arrival $pin] - $::pad_arrival }] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $found]
}

proc spread { latencies } {
  lassign [lindex $latencies 0] minimum first_pin
  lassign [lindex $latencies end] maximum last_pin
  set total 0.0
  foreach item $latencies {
    set total [expr { $total + [lindex $item 0] }]
  }
  return [list $minimum [expr { $total / [llength $latencies] }] $maximum $first_pin $last_pin]
}

lassign [spread [latencies $pins]] minimum mean maximum first_pin last_pin
set skew [expr { $maximum - $minimum }]

puts [format "Insertion delay from the pad pin: min %.3f ns, mean %.3f ns, max %.3f ns" $minimum $mean $maximum]
puts "  earliest $first_pin"
puts "  latest   $last_pin"

# Collect the clock gates' and the macros' core clock pins
proc core_clock_pins { cells } {
  set found {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if { $clocks != {} && "core_clk" in [get_name $clocks] } {
      lappend found $pin
    }
  }
  return $found
}
set gate_pins [core_clock_pins [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *]]
set macro_pins {}
if { $macro_cells != {} } {
  set macro_pins [core_clock_pins [get_cells $macro_cells]]
}
array set reached_macros {}
foreach pin $macro_pins {
  set reached_macros([[[sta::sta_to_db_pin $pin] getInst] getName]) 1
}
puts "Clock gates: [llength $gate_pins] clock pins"

# Count the core clock's tree cells from the pad down to its sinks
# Buffers and delay cells are followed through their outputs and clock gates
# through their gated clocks; anything else ends the walk, the link clock's
# mux among them, so the link clock's tree is not counted.
set tree_cells [dict create]
set tree_area [dict create]
set seen [dict create]
set nets [list $pad_net]
while { $nets != {} } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $seen [$inst getName]] } {
      continue
    }
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set output [$inst findITerm X]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    dict set seen [$inst getName] 1
    set area [expr { [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]] }]
    dict incr tree_cells $master
    dict set tree_area $master [expr { [dict exists $tree_area $master] ? [dict get $tree_area $master] + $area : $area }]
    if { $output != "NULL" && [$output getNet] != "NULL" } {
      lappend nets [$output getNet]
    }
  }
}
set buffer_count 0
set buffer_area 0.0
set gate_count 0
set gate_area 0.0
set types {}
foreach master [lsort [dict keys $tree_cells]] {
  lappend types "[string map {sg13g2_ {}} $master] [dict get $tree_cells $master]"
  if { [string match sg13g2_*lgcp_* $master] } {
    incr gate_count [dict get $tree_cells $master]
    set gate_area [expr { $gate_area + [dict get $tree_area $master] }]
  } else {
    incr buffer_count [dict get $tree_cells $master]
    set buffer_area [expr { $buffer_area + [dict get $tree_area $master] }]
  }
}
puts [format "Core clock tree: %d buffers and delay cells, %.1f um2; %d clock gates, %.1f um2 (%s)" \
  $buffer_count $buffer_area $gate_count $gate_area [join $types ", "]]
puts "Macros: [llength $macro_pins] clock pins on [array size reached_macros] of [llength $macro_cells] macros"

# Report the sinks with the clock gates and macros
foreach { label set_pins } [list \
  "registers and SRAM clock pins" [concat $pins $macro_pins] \
  "registers and clock gates, not judged" [concat $pins $gate_pins]] {
  lassign [spread [latencies $set_pins]] low average high early_pin late_pin
  puts [format "Insertion over %s (%d pins): min %.3f ns, mean %.3f ns, max %.3f ns, skew %.3f ns" \
    $label [llength $set_pins] $low $average $high [expr { $high - $low }]]
  puts "  earliest $early_pin"
  puts "  latest   $late_pin"
}
if { $macro_pins != {} } {
  puts "SRAM clock pins: insertion from the pad pin, and ahead of the registers' mean and the latest register"
  foreach item [latencies $macro_pins] {
    lassign $item latency name
    puts [format "  %-48s %.3f ns  %.3f ns  %.3f ns" $name $latency [expr { $mean - $latency }] [expr { $maximum - $latency }]]
  }
}
puts "Latest register clock pins"
foreach item [lrange [latencies $pins] end-9 end] {
  lassign $item latency name
  puts [format "  %-64s %.3f ns" $name $latency]
}

# Judge against the limits
# The skew judged is the plan's: the register and SRAM clock pins together;
# the registers alone are reported beside it.
if { $macro_pins == {} && $macro_cells != {} } {
  fail "core_clk reaches no SRAM clock pin"
}
lassign [spread [latencies [concat $pins $macro_pins]]] sink_min sink_mean sink_max
set sink_skew [expr { $sink_max - $sink_min }]
puts [format "Register skew: %.3f ns over %d register clock pins" $skew [llength $pins]]
set failures 0
if { $direct_pins > 0 } {
  puts "FAIL  clock tree: the pad drives $direct_pins register clock pins directly"
  incr failures
}
foreach { item value limit } [list insertion $sink_max $max_insertion skew $sink_skew $max_skew] {
  set result [expr { $value <= $limit ? "PASS" : "FAIL" }]
  if { $result == "FAIL" } {
    incr failures
  }
  puts [format "%-5s %-10s %.3f ns over %d register and SRAM clock pins (limit %.3f ns)" \
    $result $item $value [expr { [llength $pins] + [llength $macro_pins] }] $limit]
}
if { $failures > 0 } {
  exit 1
}
exit 0
