# Power estimate at the workload

# Run from the project root on any stage's database, for example:
#   POWER_DB=build/flow/results/ihp-sg13g2/sanetsch/base/5_1_grt.odb \
#   POWER_ACTIVITY=build/signoff/sanetsch/activity/activity.tcl \
#   openroad -exit -no_splash -threads 1 scripts/power_estimate.tcl
# POWER_PARASITICS is placement, global_routing (the default) or a SPEF file.
# POWER_ANNOTATE=all applies the activity file to every pin it names; the
# default, registers, applies it only to ports, flip-flops, clock gates,
# macros and the clock mux, whose names survive a new synthesis, and lets
# the timer propagate it through the logic. Clock buffers and delay cells
# are never taken by name, since a new tree reuses their names on other
# nets. They, and other buffers, delay cells and inverters left without
# activity, take their input net's.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set parasitics global_routing
if {[info exists ::env(POWER_PARASITICS)]} { set parasitics $::env(POWER_PARASITICS) }
set annotate registers
if {[info exists ::env(POWER_ANNOTATE)]} { set annotate $::env(POWER_ANNOTATE) }
foreach name {POWER_DB POWER_ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "power_estimate: ERROR $name is not set or names no file"
    exit 1
  }
}

# Read the typical views and the database
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $pdk_lib/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $pdk_lib/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $project_dir/build/views/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
puts "power_estimate: reading $::env(POWER_DB)"
read_db $::env(POWER_DB)

# Load the board, as the functional constraints do
set_load 5.0 [all_outputs]

# Annotate extracted or estimated wires
if {[file exists $parasitics]} {
  puts "power_estimate: reading $parasitics"
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
} elseif {$parasitics in {placement global_routing}} {
  source $project_dir/flow/layer_rc.tcl
  set_estimate_rc 1.0
  puts "power_estimate: estimating wires from $parasitics"
  estimate_parasitics -$parasitics
} else {
  puts "power_estimate: ERROR POWER_PARASITICS is neither a file nor placement or global_routing"
  exit 1
}

# Read the workload's activity
set activity_file [open $::env(POWER_ACTIVITY)]
set lines 0
while {[gets $activity_file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    set activity([string map {\\ {}} $name]) [list $rate $duty]
    incr lines
  } elseif {![string match "foreach *" $line] && ![regexp {^\s*(\$setter|foreach|set name|if |\}|$)} $line]} {
    puts "power_estimate: ERROR unparsed activity line: $line"
    exit 1
  }
}
close $activity_file
if {$lines == 0} {
  puts "power_estimate: ERROR no activity in $::env(POWER_ACTIVITY)"
  exit 1
}
puts "power_estimate: $lines pins in the activity file"

# Tell the kept names from the flat ones
proc kept_cell {name cell} {
  if {[regexp {^(clkbuf|clkload|clock_|core_clk_|pix_clk_)} $name]} { return 0 }
  if {$::annotate eq "all"} { return 1 }
  if {[regexp {^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_(sdfr|dfr|dll|slgcp|lgcp))} $cell]} { return 1 }
  return [string match *clock_mux* $name]
}

# Apply it to the kept pins and the ports
set instances [sta::network_leaf_instances]
set applied 0
set known [dict create]
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {![kept_cell $name $cell]} { continue }
  foreach pin [get_pins -quiet -of_objects $inst] {
    set key "$name.[get_property $pin lib_pin_name]"
    if {![info exists activity($key)]} { continue }
    sta::set_power_pin_activity $pin {*}$activity($key)
    incr applied
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} { dict set known [get_full_name $net] $activity($key) }
    }
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists activity($name)]} {
    if {[get_property $port direction] eq "input"} {
      sta::set_power_input_port_activity $port {*}$activity($name)
    }
    set net [get_nets -quiet $name]
    if {$net ne "" && $net ne "NULL"} { dict set known [get_full_name $net] $activity($name) }
    incr applied
  }
}
puts "power_estimate: $applied pins and ports annotated"

# Carry activity through buffers, delay cells and inverters
set chain {}
foreach inst $instances {
  set cell [get_property $inst ref_name]
  if {![regexp {^sg13g2_(buf|dlygate|inv)_} $cell]} { continue }
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set in_net [get_nets -quiet -of_objects $input]
  set out_net [get_nets -quiet -of_objects $output]
  if {$in_net in {"" NULL} || $out_net in {"" NULL}} { continue }
  lappend chain [list $input $output [get_full_name $in_net] [get_full_name $out_net] [string match *inv* $cell]]
}
set carried 0
set changed 1
while {$changed} {
  set changed 0
  foreach link $chain {
    lassign $link input output in_net out_net inverting
    if {![dict exists $known $in_net] || [dict exists $known $out_net]} { continue }
    lassign [dict get $known $in_net] rate duty
    if {$inverting} { set duty [expr {1.0 - $duty}] }
    sta::set_power_pin_activity $input {*}[dict get $known $in_net]
    sta::set_power_pin_activity $output $rate $duty
    dict set known $out_net [list $rate $duty]
    incr carried
    set changed 1
  }
}
puts "power_estimate: activity carried through $carried buffers, delay cells and inverters"

# Sum the instances by group
foreach group {clock sequential combinational macro pad} { set total($group) 0.0 }
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    set group macro
  } elseif {[string match sg13g2_IOPad* $cell]} {
    set group pad
  } elseif {[regexp {^(clkbuf|clkload|clock_|core_clk_|pix_clk_)} $name] || [regexp {slgcp|lgcp} $cell] || [string match *clock_mux* $name]} {
    set group clock
  } elseif {[regexp {^sg13g2_(sdfr|dfr|dll)} $cell]} {
    set group sequential
  } else {
    set group combinational
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total($group) [expr {$total($group) + [lindex $power 3]}]
}
set all 0.0
foreach group {clock sequential combinational macro pad} {
  set all [expr {$all + $total($group)}]
  puts [format "power_estimate: %-14s %8.3f mW" $group [expr {1e3 * $total($group)}]]
}
puts [format "power_estimate: %-14s %8.3f mW" total [expr {1e3 * $all}]]
puts [format "power_estimate: %-14s %8.3f mW" core [expr {1e3 * ($all - $total(pad))}]]
