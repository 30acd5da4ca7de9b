# Placed design check

# Usage, from the project root:
#   PLACED_DB=build/flow/results/ihp-sg13g2/sanetsch/base/3_3_place_gp.odb \
#     openroad -exit -no_splash scripts/check_placed.tcl
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set placed_db $::env(PLACED_DB)
set failures 0

proc report { result item detail } {
  if { $result == "FAIL" } {
    incr ::failures
  }
  puts [format "%-5s %-24s %s" $result $item $detail]
}

# Read the database and the slow corner views
puts "Reading $placed_db"
read_db $placed_db
set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk_lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk_lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $pdk_lib/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the constraints and count names that match nothing
set sdc_file [file join $project_dir constraints/sanetsch_func.sdc]
if { [info exists ::env(CHECK_SDC)] } {
  set sdc_file [file normalize $::env(CHECK_SDC)]
}
puts "Reading $sdc_file"
set unmatched 0
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log "\n"] {
  if { [regexp {not found|matched no|No .* match} $line] } {
    incr unmatched
    puts "  $line"
  }
}
foreach pattern {core_clk rx_clk pix_clk} {
  if { [llength [get_clocks -quiet $pattern]] == 0 } {
    incr unmatched
    puts "  clock $pattern not defined"
  }
}
report [expr { $unmatched == 0 ? "PASS" : "FAIL" }] "constraints match" "$unmatched names match nothing"

# Count unconstrained endpoints
# Leave out the forwarded clock's own port, which carries a clock and no data,
# and endpoints whose paths a set_max_delay bounds, such as the first stage of
# the mbist_start synchronizer: check_setup lists an endpoint that no clocked
# path reaches, although the bound times it
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [string trim [sta::redirect_string_end]]
set unconstrained {}
set bounded 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match "Warning:*" $name] || $name == "pix_clk" } {
    continue
  }
  set pins [get_pins -quiet $name]
  if { $pins != {} } {
    set paths [find_timing_paths -to $pins -path_delay max]
    if { $paths != {} && [get_property [lindex $paths 0] slack] < 1e20 } {
      incr bounded
      puts "  $name: bounded by a set_max_delay"
      continue
    }
  }
  lappend unconstrained $name
  if { [llength $unconstrained] <= 20 } {
    puts "  $name"
  }
}
report [expr { [llength $unconstrained] == 0 ? "PASS" : "FAIL" }] "endpoints constrained" \
  "[llength $unconstrained] unconstrained endpoints, $bounded bounded by set_max_delay alone"

# Check that every macro is placed inside the core and overlaps no other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr { [$inst isPlaced] && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                     && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  if { !$inside } {
    incr bad_macros
    puts "  [$inst getName] is unplaced or outside the core"
  }
  foreach other $macros {
    if { $other == $inst || [string compare [$other getName] [$inst getName]] < 0 } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
         && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      incr bad_macros
      puts "  [$inst getName] overlaps [$other getName]"
    }
  }
}
report [expr { $bad_macros == 0 && [llength $macros] == 11 ? "PASS" : "FAIL" }] "macros legal" \
  "[llength $macros] macros, $bad_macros placement faults"

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![$net isSpecial] && [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
report [expr { $open_supplies == 0 ? "PASS" : "FAIL" }] "supplies connected" "$open_supplies supply pins open"

puts "placed check: $failures failed"
if { $failures > 0 } {
  exit 1
}
