# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set stripe_height [expr {40 * [$block getDbUnitsPerMicron]}]

# Find the core side of a signal pad through its port
proc pad_pin { port_name pin_name } {
  set port [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if { [[$pad getMaster] isPad] } {
      return [$pad findITerm $pin_name]
    }
  }
  utl::error FLW 961 "No pad on port $port_name."
}

# Trace a clock net back through clock gates and buffers to its source net
proc clock_source { net } {
  while { [set driver [$net getFirstOutput]] != "NULL" } {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp_* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $net
}

# Order flip-flops in horizontal stripes, west to east and back, from the
# south or the north end
proc serpentine { insts stripe_height direction } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list $x [expr {$y / $stripe_height}] $inst]
  }
  set stripes [dict create]
  foreach item [lsort -integer -index 0 $keyed] {
    dict lappend stripes [lindex $item 1] [lindex $item 2]
  }
  set order {}
  set reverse 0
  foreach stripe [lsort -integer -$direction [dict keys $stripes]] {
    set row [dict get $stripes $stripe]
    if { $reverse } {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set reverse [expr {!$reverse}]
  }
  return $order
}

# Find both clock sources: the core clock pad and the link clock mux
set core_clock [[pad_pin core_clk p2c] getNet]
set link_clock NULL
foreach inst [$block getInsts] {
  if { [string match sg13g2_mux2_* [[$inst getMaster] getName]]
       && [string match *link_clock_mux* [$inst getName]] } {
    set link_clock [[$inst findITerm X] getNet]
  }
}
if { $link_clock == "NULL" } {
  utl::error FLW 962 "No link clock multiplexer."
}

# Sort the scan flip-flops by clock domain
set core_flops {}
set link_flops {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if { $source == $core_clock } {
    lappend core_flops $inst
    set domain_of($inst) core
  } elseif { $source == $link_clock } {
    lappend link_flops $inst
    set domain_of($inst) link
  } else {
    utl::error FLW 963 "[$inst getName] is clocked from [$source getName], outside both domains."
  }
}

# Order each domain by location
# The core domain is ordered from south to north and the link domain from
# north to south, so that the second chain changes domain at the north end
# and comes back towards the scan pads.
set core_order [serpentine $core_flops $stripe_height increasing]
set link_order [serpentine $link_flops $stripe_height decreasing]

# Put each synchronizer's first stage just ahead of its second stage
# The first stage then feeds nothing but the next stage, on D and on SCD,
# and never ends a chain or drives a lockup latch.
set first_stages {}
foreach inst [concat $core_order $link_order] {
  if { [string match *sync.stage* [$inst getName]] } {
    lappend first_stages $inst
  }
}
foreach first $first_stages {
  set second NULL
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if { [$iterm getIoType] == "INPUT" && [[$iterm getMTerm] getName] == "D" } {
      set second [$iterm getInst]
    }
  }
  if { $second == "NULL" } {
    utl::error FLW 964 "No second stage behind [$first getName]."
  }
  foreach domain {core_order link_order} {
    set order [set $domain]
    set index [lsearch -exact $order $first]
    if { $index >= 0 } {
      set order [lreplace $order $index $index]
      set $domain [linsert $order [lsearch -exact $order $second] $first]
    }
  }
}

# Split into two chains of about equal length
# The first chain holds core flip-flops only, and the second the rest of
# the core domain followed by the link domain.
set total [expr {[llength $core_order] + [llength $link_order]}]
set split [expr {($total + 1) / 2}]
if { [lsearch -exact $first_stages [lindex $core_order [expr {$split - 1}]]] >= 0 } {
  incr split
}
set chains [list \
  [lrange $core_order 0 [expr {$split - 1}]] \
  [concat [lrange $core_order $split end] $link_order]]

# Stitch each chain from its scan_in pad to its scan_out pad
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position domain cell instance"
set lockups 0
foreach chain $chains index {0 1} {
  set scan_net [[pad_pin scan_in\[$index\] p2c] getNet]
  if { $scan_net == "NULL" } {
    set scan_net [odb::dbNet_create $block scan_in_$index]
    [pad_pin scan_in\[$index\] p2c] connect $scan_net
  }
  set previous NULL
  set position 0
  foreach flop $chain {
    set domain $domain_of($flop)

    # Hold the bit for half a cycle where the chain changes clock domain
    # The latch is open while the launching clock is low, so the bit moves on
    # after the falling edge, which covers the skew between the two trees.
    if { $previous != "NULL" && $domain != $previous_domain } {
      incr lockups
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$lockups]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_${lockups}_tie]
      set tie_net [odb::dbNet_create $block scan_lockup_${lockups}_reset_n]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $scan_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set scan_net [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $scan_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      puts $chain_file "$index $position lockup sg13g2_dllrq_1 [$latch getName]"
    }

    [$flop findITerm SCD] connect $scan_net
    puts $chain_file "$index $position $domain [[$flop getMaster] getName] [$flop getName]"
    set scan_net [[$flop findITerm Q] getNet]
    set previous $flop
    set previous_domain $domain
    incr position
  }

  # Replace the tie-low on scan_out with the last flip-flop's output
  set out_pin [pad_pin scan_out\[$index\] c2p]
  set tie_net [$out_pin getNet]
  $out_pin disconnect
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { [string match sg13g2_tielo* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $out_pin connect $scan_net
  puts "Scan chain $index: $position flip-flops, scan_in\[$index\] to scan_out\[$index\]"
}
close $chain_file

puts "Scan stitch: [llength $core_order] core and [llength $link_order] link flip-flops,\
  $lockups lockup latch(es), order in $::env(RESULTS_DIR)/scan_chains.txt"
