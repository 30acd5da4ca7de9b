# Port timing at the pins

# Usage, from the project root:
#   PORT_DB=build/flow/results/ihp-sg13g2/sanetsch/metal/6_final.odb \
#   PORT_SPEF_DIR=build/signoff/sanetsch/parasitics PORT_OUT=build/port_timing \
#     openroad -exit -no_splash scripts/port_timing.tcl
# Times func mode at each corner in a session of its own and checks the port
# slacks against sign-off's sta.tsv of the same run, which is looked for in
# the SPEF folder's parent unless PORT_SIGNOFF names the run folder.
# PORT_CORNERS picks corners, for example "slow_1p08V_125C".

set script [file normalize [info script]]
set project_dir [file dirname [file dirname $script]]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set pdk_lib /opt/pdk/ihp-sg13g2/libs.ref
if {[info exists ::env(PDK_ROOT)]} {
  set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
}

proc fail {message} {
  puts "port_timing: FAIL $message"
  exit 1
}

foreach variable {PORT_DB PORT_SPEF_DIR PORT_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set database [file normalize $::env(PORT_DB)]
set spef_dir [file normalize $::env(PORT_SPEF_DIR)]
set out_dir [file normalize $::env(PORT_OUT)]
set signoff_dir [file dirname $spef_dir]
if {[info exists ::env(PORT_SIGNOFF)]} {
  set signoff_dir [file normalize $::env(PORT_SIGNOFF)]
}

# Corner views as sign-off reads them: role, standard cells, pads, SRAMs
set views {
  slow_1p08V_125C {slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {typical typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corners [dict keys $views]
if {[info exists ::env(PORT_CORNERS)]} {
  set corners $::env(PORT_CORNERS)
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# Run each corner in a session of its own, then summarize
# With several corners' views in one session the timer gives the fast
# corner wrong delays.
if {![info exists ::env(PORT_CORNER)]} {
  file mkdir $out_dir
  set failed {}
  foreach corner $corners {
    if {![dict exists $views $corner]} {
      fail "unknown corner $corner"
    }
    puts "port_timing: $corner: starting a session"
    set ::env(PORT_CORNER) $corner
    file delete $out_dir/$corner.tsv
    set log [open $out_dir/$corner.log w]
    set session [open |[list openroad -exit -no_splash -threads 1 $script 2>@1] r]
    while {[gets $session line] >= 0} {
      puts $line
      puts $log $line
    }
    if {[catch {close $session}]} {
      lappend failed $corner
      puts "port_timing: $corner: session failed, see $out_dir/$corner.log"
    }
    close $log
  }
  unset ::env(PORT_CORNER)

  # Collect the figures
  set table {}
  foreach corner $corners {
    if {$corner in $failed || ![file exists $out_dir/$corner.tsv]} continue
    set file [open $out_dir/$corner.tsv]
    foreach line [split [string trim [read $file]] \n] {
      set fields [split $line \t]
      dict set table $corner [lindex $fields 0] [lrange $fields 1 end]
    }
    close $file
  }

  # Print the summary
  set summary [open $out_dir/summary.txt w]
  foreach {key label} {
    pad_delay "Output pad c2p to pad (ns), port load"
    pix_clk "pix_clk rise after rx_clk fall, mid (early, late) (ns)"
    rx_setup "Receive setup slack (ns), worst input"
    rx_hold "Receive hold slack (ns), worst input"
    pixel_setup "Pixel setup slack (ns), worst output"
    pixel_hold "Pixel hold slack (ns), worst output"
    crosscheck "Slack lines checked against sign-off"
  } {
    set line [format "%-56s" $label]
    foreach corner $corners {
      if {![dict exists $table $corner $key]} {
        append line [format "  %-28s" "$corner: none"]
        continue
      }
      set values [dict get $table $corner $key]
      switch $key {
        pad_delay { set text [format "%.3f to %.3f, %s pF" {*}[lrange $values 0 1] [lindex $values 5]] }
        pix_clk { set text [format "%.3f (%.3f, %.3f)" [lindex $values 2] {*}[lrange $values 0 1]] }
        crosscheck { set text [format "%s of %s agree" {*}[lrange $values 1 2]] }
        default { set text [format "%.3f %s" {*}[lrange $values 0 1]] }
      }
      append line [format "  %-28s" "$corner: $text"]
    }
    puts $line
    puts $summary $line
  }
  close $summary
  if {[llength $failed]} {
    fail "corners without figures: $failed"
  }
  puts "port_timing: PASS [llength $corners] corners, figures in $out_dir"
  exit 0
}

# One corner from here on
set corner $::env(PORT_CORNER)
if {![dict exists $views $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $views $corner] role cell_view pad_view sram_view
set spef $spef_dir/$corner.spef
set facts $signoff_dir/timing/func/$corner/sta.tsv

# Search single-threaded as sign-off does
# With more than one thread this OpenROAD loses the paths of 16 of the 17
# receive inputs, whose input delays have a -reference_pin.
set_thread_count 1

# Check the inputs
foreach file [list $database $spef $facts] {
  if {![file exists $file]} {
    fail "$corner: no file $file"
  }
}

# Read the corner's views and the database
puts "port_timing: $corner: reading Liberty"
set libraries [list \
  $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib \
  $pdk_lib/sg13g2_io/lib/sg13g2_io_$pad_view.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend libraries $pdk_lib/sg13g2_sram/lib/${macro}_$sram_view.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "$corner: no Liberty $library"
  }
  read_liberty $library
}
puts "port_timing: $corner: reading $database"
read_db $database

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
puts "port_timing: $corner: reading $spef"
read_parasitics $spef

# Constrain func mode as sign-off does
puts "port_timing: $corner: reading constraints/sanetsch_func.sdc"
if {[info exists ::env(SANETSCH_FLOW_SCAN)]} {
  unset ::env(SANETSCH_FLOW_SCAN)
}
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
cd $project_dir
source constraints/sanetsch_func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the SPEF again after the constraints
# Nets whose delays the SDC's arrival queries computed keep their reduced
# model, which the output loads set after that would not reach.
read_parasitics $spef

# Find the output pads that switch
set block [ord::get_db_block]
set pads {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "sg13g2_IOPadOut16mA"} continue
  set name [$instance getName]
  set net [[$instance findITerm pad] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    fail "$corner: output pad $name has no port"
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {[sta::pin_sim_logic_value [sta::find_pin $name/c2p]] in {0 1}} {
    puts "port_timing: $corner: $port is tied, its pad is left out"
    continue
  }
  dict set pads $name $port
}
if {[dict size $pads] == 0} {
  fail "$corner: no switching sg13g2_IOPadOut16mA pad"
}

# Check that the pads' core nets carry extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}
dict for {name port} $pads {
  foreach pin [[[[$block findInst $name] findITerm c2p] getNet] getITerms] {
    if {[$pin isOutputSignal] && [dict exists $unannotated [string map {\\ {}} [$pin getName]]]} {
      fail "$corner: the net into $name/c2p has no parasitics in $spef"
    }
  }
}

# Measure the pad delays from c2p to pad
puts "port_timing: $corner: measuring [dict size $pads] output pads"
sta::worst_slack_cmd max
set shortest {}
set longest {}
set loads {}
set pad_delays {}
dict for {name port} $pads {
  set core_pin [sta::find_pin $name/c2p]
  set pad_pin [sta::find_pin $name/pad]
  set delays {}
  set edges [[lindex [$core_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge to_pin] ne $pad_pin} continue
    foreach arc [$edge timing_arcs] {
      lappend delays {*}[$edge arc_delays $arc]
    }
  }
  $edges finish
  if {[llength $delays] == 0} {
    fail "$corner: no c2p to pad arc on $name"
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  dict set pad_delays $port [list [ns $low] [ns $high]]
  if {$shortest eq "" || $low < [lindex $shortest 0]} {
    set shortest [list $low $port]
  }
  if {$longest eq "" || $high > [lindex $longest 0]} {
    set longest [list $high $port]
  }
  set load [sta::port_ext_pin_cap [get_ports $port] max]
  if {$load <= 0} {
    fail "$corner: no load on $port"
  }
  lappend loads [format %.3f [expr {$load * 1e12}]]
}
set loads [lsort -real -unique $loads]
set loads [lsort -unique [list [lindex $loads 0] [lindex $loads end]]]
puts [format "port_timing: %s: output pads take %.3f ns (%s) to %.3f ns (%s) with %s pF" $corner \
  [expr {[lindex $shortest 0] * 1e9}] [lindex $shortest 1] [expr {[lindex $longest 0] * 1e9}] [lindex $longest 1] \
  [join $loads " to "]]

# Latency of a clock's edge at a pin, early or late, from the clock's own edge
proc clock_latency {pin edge side clock_name} {
  set clock [sta::find_clock $clock_name]
  set found {}
  set paths [[lindex [[sta::find_pin $pin] vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
    if {$name ne $clock_name || $mark ne [expr {$edge eq "rise" ? "^" : "v"}]} continue
    set latency [expr {[$path arrival] - [$clock time $edge]}]
    set found [expr {$found eq "" ? $latency : ($side eq "max" ? max($found, $latency) : min($found, $latency))}]
  }
  $paths finish
  if {$found eq ""} {
    fail "no $clock_name $edge arrival at $pin"
  }
  return $found
}

# The pad cell pin on a port's net
proc pad_pin {port} {
  foreach pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isPad]} {
      return [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
  }
  fail "no pad cell on $port"
}

# Measure pix_clk's rise after rx_clk's fall at the bond pads
# The timer starts rx_clk's edge at the port and adds the board driver's
# delay on the way to the pad, so that edge is taken at the input pad.
# pix_clk starts at its port, which the output pad drives without delay.
puts "port_timing: $corner: measuring pix_clk against rx_clk"
set rx_pad [pad_pin rx_clk]
set early [expr {[clock_latency pix_clk rise min pix_clk] - [clock_latency $rx_pad fall min rx_clk]}]
set late [expr {[clock_latency pix_clk rise max pix_clk] - [clock_latency $rx_pad fall max rx_clk]}]
set middle [expr {($early + $late) / 2.0}]
set driver [expr {([clock_latency $rx_pad fall min rx_clk] + [clock_latency $rx_pad fall max rx_clk]) / 2.0
  - ([clock_latency rx_clk fall min rx_clk] + [clock_latency rx_clk fall max rx_clk]) / 2.0}]
puts [format "port_timing: %s: pix_clk rises %.3f ns after rx_clk falls (early %.3f ns, late %.3f ns, %s to %s)" \
  $corner [expr {$middle * 1e9}] [expr {$early * 1e9}] [expr {$late * 1e9}] $rx_pad pix_clk]
puts [format "port_timing: %s: the board driver takes rx_clk's fall %.3f ns to the pad" $corner [expr {$driver * 1e9}]]

# Time every endpoint, one path each, as sign-off does
set receive_ports [concat rx_valid [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { string cat rx_data\[$bit\] }]]
set pixel_pattern {^pix_(valid|sot|data\[\d+\])$}
set found {}
foreach side {max min} {
  puts "port_timing: $corner: timing every endpoint ($side)"
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set endpoint [get_full_name [$end pin]]
    set startpoint [get_full_name [get_property $end startpoint]]
    if {$startpoint in $receive_ports} {
      dict set found rx $side $endpoint [list [ns [$end slack]] $startpoint]
    } elseif {[regexp $pixel_pattern $endpoint]} {
      dict set found pixel $side $endpoint [list [ns [$end slack]] $endpoint]
    }
  }
}

# Pick the worst path of each port group
set pixel_outputs {}
foreach port [get_ports {pix_valid pix_sot pix_data[*]}] {
  set pin [sta::find_pin [get_full_name $port]]
  if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend pixel_outputs [get_full_name $port]
  }
}
set worst {}
foreach {group ports} [list rx $receive_ports pixel $pixel_outputs] {
  foreach {side check} {max setup min hold} {
    if {![dict exists $found $group $side]} {
      fail "$corner: no $group $check path"
    }
    set paths [dict values [dict get $found $group $side]]
    set reached [lsort -unique [lmap path $paths { lindex $path 1 }]]
    foreach port $ports {
      if {$port ni $reached} {
        fail "$corner: no $check path at $port"
      }
    }
    set path [lindex [lsort -real -index 0 $paths] 0]
    dict set worst ${group}_$check $path
    puts [format "port_timing: %s: %s %s slack %.3f ns at %s (%d ports)" $corner $group $check {*}$path [llength $ports]]
  }
}

# Check the port slacks against sign-off's sta.tsv
# Lines: slack, max or min, check role, endpoint is a port, slack in ns, endpoint, startpoint
puts "port_timing: $corner: checking against $facts"
set file [open $facts]
set compared 0
set agreed 0
set largest 0.0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role - slack endpoint startpoint
  if {$startpoint in $receive_ports} {
    set group rx
  } elseif {[regexp $pixel_pattern $endpoint]} {
    set group pixel
  } else {
    continue
  }
  incr compared
  if {![dict exists $found $group $side $endpoint]} {
    puts "port_timing: $corner: DIFFER sign-off times $endpoint ($side, from $startpoint), this session does not"
    continue
  }
  set difference [expr {abs([lindex [dict get $found $group $side $endpoint] 0] - $slack)}]
  set largest [expr {max($largest, $difference)}]
  if {$difference <= 0.000002} {
    incr agreed
  } else {
    puts "port_timing: $corner: DIFFER $endpoint ($side) sign-off $slack ns, here [lindex [dict get $found $group $side $endpoint] 0] ns"
  }
}
close $file
set measured [tcl::mathop::+ {*}[lmap group {rx pixel} { expr {[dict size [dict get $found $group max]] + [dict size [dict get $found $group min]]} }]]
puts [format "port_timing: %s: %d of %d sign-off lines agree, %d paths here, largest difference %.6f ns" \
  $corner $agreed $compared $measured $largest]
if {$compared == 0 || $agreed != $compared || $compared != $measured} {
  fail "$corner: port slacks differ from sign-off's"
}

# Write the figures
set file [open $out_dir/$corner.tsv w]
puts $file [join [list pad_delay [ns [lindex $shortest 0]] [ns [lindex $longest 0]] [lindex $shortest 1] [lindex $longest 1] [dict size $pads] [join $loads " to "]] \t]
dict for {port delays} $pad_delays {
  puts $file [join [list pad $port {*}$delays] \t]
}
puts $file [join [list pix_clk [ns $early] [ns $late] [ns $middle] [ns $driver]] \t]
dict for {key path} $worst {
  puts $file [join [list $key {*}$path] \t]
}
puts $file [join [list crosscheck $facts $agreed $compared [format %.6f $largest]] \t]
close $file
puts "port_timing: $corner: done"
exit 0
