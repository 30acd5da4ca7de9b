# Core clock insertion delay and skew

# Usage, from the project root:
#   CTS_DB=build/flow/results/ihp-sg13g2/sanetsch/base/4_cts.odb \
#     openroad -exit -no_splash scripts/clock_report.tcl
# SPEF reads extracted parasitics in place of placement estimates.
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
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macros([$master getName]) 1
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
set latencies {}
foreach pin $pins {
  lappend latencies [list [expr { [arrival $pin] - $pad_arrival }] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] minimum first_pin
lassign [lindex $latencies end] maximum last_pin
set total 0.0
foreach item $latencies {
  set total [expr { $total + [lindex $item 0] }]
}
set mean [expr { $total / [llength $latencies] }]
set skew [expr { $maximum - $minimum }]

puts [format "Insertion delay from the pad pin: min %.3f ns, mean %.3f ns, max %.3f ns" $minimum $mean $maximum]
puts "  earliest $first_pin"
puts "  latest   $last_pin"

# Judge against the limits
set failures 0
if { $direct_pins > 0 } {
  puts "FAIL  clock tree: the pad drives $direct_pins register clock pins directly"
  incr failures
}
foreach { item value limit } [list insertion $maximum $max_insertion skew $skew $max_skew] {
  set result [expr { $value <= $limit ? "PASS" : "FAIL" }]
  if { $result == "FAIL" } {
    incr failures
  }
  puts [format "%-5s %-10s %.3f ns (limit %.3f ns)" $result $item $value $limit]
}
if { $failures > 0 } {
  exit 1
}
exit 0
