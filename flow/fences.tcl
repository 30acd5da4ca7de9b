# Before global placement: fences for two groups of cells that placement
# left scattered. Used only with SANETSCH_FENCES=1 (flow/config.mk): tried
# in runs r10 to r13 and off, because the refinement unit's bank write data
# then missed after routing (runs/r10-fence.rst).
#
# Decoder loop (SANETSCH_LOOP_REGION). The arithmetic decoder's one-cycle
# loop runs from the lossless builder's context registers through the
# decoder's 128-entry context array and LPS table to the decoder's coder
# registers, and back through the builder's lookahead to its context
# registers. Placed freely, its cells lay on both sides of a bank row and
# its nets ran up to 1.2 mm round the row (runs/r08-closure.rst).
#
# Refine control (SANETSCH_REFINE_REGION). The refinement unit's sequencing
# registers (work, packet, sum, read and fill state) drive its lanes and bank
# write data along the whole bank channel. With the decoder fenced in the
# bottom band they went to the channel's west end, and their fanout trees ran
# 1.6 mm along the channel (runs/r10-fence.rst, f3: -1.0 ns after routing).
# Their fence holds them, with the job queue, where r09-release had them, in
# the bottom band below the bank rows' middle.
#
# Each group takes the registers and clock gates that its patterns name and
# every combinational cell in the fan-in cone of their data and enable pins
# back to the next register, macro or port (a cell already in the first group
# stays there). Global placement keeps each group inside its fence (x0 y0 x1
# y1 in um) and the other cells out of it; post_global_place.tcl removes the
# groups again, so that repair and detailed placement treat these cells like
# any other. An empty region variable leaves that group out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fence_is_sequential { master } {
  return [regexp {^sg13g2_(s?dfr|s?dfb|s?dl|s?lgcp|dllr|dllrq|dlhq|dlhr|dlhrq|dllq)} [$master getName]]
}

proc fence_matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

array set fenced {}

proc fence_group { group_name label region_var seed_patterns skip_patterns } {
  global fenced
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if { ![info exists ::env($region_var)] || [llength $::env($region_var)] == 0 } {
    utl::info FLW 976 "$label: no fence ($region_var is empty)."
    return
  }
  if { [llength $::env($region_var)] != 4 } {
    utl::error FLW 970 "$region_var must give x0 y0 x1 y1 in um."
  }
  lassign $::env($region_var) rx0 ry0 rx1 ry1

  # Seeds: the named registers and clock gates
  set seeds {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [fence_matches $name $seed_patterns] && ![fence_matches $name $skip_patterns]
         && [fence_is_sequential [$inst getMaster]] && ![info exists fenced($name)] } {
      lappend seeds $inst
    }
  }
  if { [llength $seeds] == 0 } {
    utl::error FLW 971 "$label: no register found."
  }

  # Walk back from each seed's data and enable pins through combinational cells
  set members {}
  set queue {}
  foreach inst $seeds {
    set fenced([$inst getName]) $group_name
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {D GATE} && [$iterm isInputSignal] } {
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
      if { [fence_is_sequential $master] } { continue }
      if { [string match sg13g2_tie* [$master getName]] } { continue }
      if { [info exists fenced([$inst getName])] } { continue }
      set fenced([$inst getName]) $group_name
      lappend members $inst
      incr comb
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend queue $input
        }
      }
    }
  }

  # The fence and its group
  set region [odb::dbRegion_create $block $group_name]
  odb::dbBox_create $region [expr {round($rx0 * $dbu)}] [expr {round($ry0 * $dbu)}] \
    [expr {round($rx1 * $dbu)}] [expr {round($ry1 * $dbu)}]
  set group [odb::dbGroup_create $region $group_name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set region_area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
  utl::info FLW 972 [format "%s: %d registers and gates, %d combinational cells, %.0f um2 in a %.0f um2 fence (%.0f%%) at (%s %s) (%s %s)." \
    $label [llength $seeds] $comb $area $region_area [expr {100.0 * $area / $region_area}] $rx0 $ry0 $rx1 $ry1]
}

# The decoder's registers and clock gates but its input word buffer, and the
# builder's syntax state, context and pixel count registers (its colour
# cache and pixel queue are outside the loop)
fence_group sanetsch_loop "Decoder loop" SANETSCH_LOOP_REGION {
  u_core.u_arith_decoder.*
  u_core.u_lossless_builder.syntax* u_core.u_lossless_builder.context_*
  u_core.u_lossless_builder.pixel_count* u_core.u_lossless_builder.decoding*
  u_core.u_lossless_builder.step_* u_core.u_lossless_builder.cache_log2*
  u_core.u_lossless_builder.slot* u_core.u_lossless_builder.u_syntax_gate.*
} {
  u_core.u_arith_decoder.buffer_entry* u_core.u_arith_decoder.g_buffer*
}

# The refinement unit's job queue, sequencing registers and their clock
# gates; its lanes, sums and bank words stay free along the bank channel
fence_group sanetsch_refine "Refine control" SANETSCH_REFINE_REGION {
  u_core.u_refine_unit.job_*
  u_core.u_refine_unit.work_* u_core.u_refine_unit.packet_*
  u_core.u_refine_unit.sum_* u_core.u_refine_unit.read_*
  u_core.u_refine_unit.fill_block* u_core.u_refine_unit.fill_full*
  u_core.u_refine_unit.fill_lane* u_core.u_refine_unit.add_group*
  u_core.u_refine_unit.receiving* u_core.u_refine_unit.u_work_gate.*
  u_core.u_refine_unit.u_work_param_gate.* u_core.u_refine_unit.u_header_gate.*
  u_core.u_refine_unit.u_sum_gate.*
} {}
