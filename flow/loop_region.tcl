# Before global placement: keep the arithmetic decoder's one-cycle loop in
# one place.
#
# The loop runs from the lossless builder's context registers through the
# decoder's 128-entry context array and LPS table to the decoder's coder
# registers, and back through the builder's lookahead to its context
# registers, in one core cycle. Placed freely, its cells lay on both sides of
# a bank row and its nets ran up to 1.2 mm round the row (runs/r08-closure.rst).
# Here every register and clock gate of the two units, and every
# combinational cell in the fan-in cone of their data and enable pins back
# to the next register, macro or port, is put in a group that global
# placement keeps inside SANETSCH_LOOP_REGION (x0 y0 x1 y1 in um, a fence
# for the group; the other cells keep out of it). post_global_place.tcl
# removes the group again, so that repair and detailed placement treat the
# loop's cells like any other.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { ![info exists ::env(SANETSCH_LOOP_REGION)] || [llength $::env(SANETSCH_LOOP_REGION)] != 4 } {
  utl::error FLW 970 "SANETSCH_LOOP_REGION must give x0 y0 x1 y1 in um."
}
lassign $::env(SANETSCH_LOOP_REGION) rx0 ry0 rx1 ry1

proc loop_is_sequential { master } {
  return [regexp {^sg13g2_(s?dfr|s?dfb|s?dl|s?lgcp|dllr|dllrq|dlhq|dlhr|dlhrq|dllq)} [$master getName]]
}

# Seeds: the decoder's registers and clock gates but its input word buffer,
# and the builder's syntax state, context and pixel count registers (its
# colour cache and pixel queue are outside the loop)
set seed_patterns {
  u_core.u_arith_decoder.*
  u_core.u_lossless_builder.syntax* u_core.u_lossless_builder.context_*
  u_core.u_lossless_builder.pixel_count* u_core.u_lossless_builder.decoding*
  u_core.u_lossless_builder.step_* u_core.u_lossless_builder.cache_log2*
  u_core.u_lossless_builder.slot* u_core.u_lossless_builder.u_syntax_gate.*
}
set skip_patterns {
  u_core.u_arith_decoder.buffer_entry* u_core.u_arith_decoder.g_buffer*
}
if { [info exists ::env(SANETSCH_LOOP_SEEDS)] } {
  set seed_patterns $::env(SANETSCH_LOOP_SEEDS)
}
if { [info exists ::env(SANETSCH_LOOP_SKIP)] } {
  set skip_patterns $::env(SANETSCH_LOOP_SKIP)
}
proc loop_matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}
set seeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [loop_matches $name $seed_patterns] && ![loop_matches $name $skip_patterns] } {
    if { [loop_is_sequential [$inst getMaster]] } {
      lappend seeds $inst
    }
  }
}
if { [llength $seeds] == 0 } {
  utl::error FLW 971 "No register of the decoder loop found."
}

# Walk back from each seed's data and enable pins through combinational cells
array set member {}
set queue {}
foreach inst $seeds {
  set member([$inst getName]) 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin in {D GATE} && [$iterm isInputSignal] } {
      lappend queue $iterm
    }
  }
}
set comb 0
while { [llength $queue] > 0 } {
  set iterm [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set net [$iterm getNet]
  if { $net == "NULL" } { continue }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } { continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } { continue }
    if { [loop_is_sequential $master] } { continue }
    if { [string match sg13g2_tie* [$master getName]] } { continue }
    if { [info exists member([$inst getName])] } { continue }
    set member([$inst getName]) 1
    incr comb
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend queue $input
      }
    }
  }
}

# The fence and its group
set region [odb::dbRegion_create $block sanetsch_loop]
odb::dbBox_create $region [expr {round($rx0 * $dbu)}] [expr {round($ry0 * $dbu)}] \
  [expr {round($rx1 * $dbu)}] [expr {round($ry1 * $dbu)}]
set group [odb::dbGroup_create $region sanetsch_loop]
set area 0.0
foreach name [array names member] {
  set inst [$block findInst $name]
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set region_area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
utl::info FLW 972 [format "Decoder loop: %d registers and gates, %d combinational cells, %.0f um2 in a %.0f um2 region (%.0f%%) at (%s %s) (%s %s)." \
  [llength $seeds] $comb $area $region_area [expr {100.0 * $area / $region_area}] $rx0 $ry0 $rx1 $ry1]

# Keep timing-driven placement's repair off the synchronizer nets between
# first and second stages, so that each first stage still drives its second
# stage directly when post_global_place.tcl stitches the scan chains (a
# buffer there stopped the stitch in a trial). post_global_place.tcl lets
# repair have them again.
set sync_nets {}
foreach inst [$block getInsts] {
  if { [string match *sync.stage* [$inst getName]] } {
    set iterm [$inst findITerm Q]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend sync_nets [$iterm getNet]
    }
  }
}
if { [llength $sync_nets] == 0 } {
  utl::error FLW 974 "No synchronizer stage found."
}
foreach net $sync_nets {
  $net setDoNotTouch 1
}
utl::info FLW 975 "[llength $sync_nets] synchronizer nets kept from repair in global placement."
