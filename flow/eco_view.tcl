# The routed repair stage's timing view, set up as sign-off sets up its own
#
# Sourced by flow/eco.tcl. Sign-off times one mode and one corner a session;
# the stage repairs the slow and fast corners of one mode in one session.
# Each corner reads the views that sign-off reads, but for two copies made by
# `make views`: the standard cells' view in which the antenna diode has a
# fanout load of 0 (flow/eco_view.py), since sign-off sets diodes aside in
# its fanout count, and the 256x48 SRAM's view with its read data's
# capacitance limit in pF (0.064), where sign-off holds those pins to the
# SDC's limits instead (the sign-off configuration's macro pins). The order
# is sign-off's, but for the pixel outputs (below): extraction, the mode's SDC sourced with sign-off's
# variables, propagated clocks, on-chip variation, recovery, removal and
# gated clock checks, and the extraction read again.
#
# Reads: ECO_IN (folder with 6_final.odb), ECO_SPEF (sign-off's parasitics
# folder), ECO_MODE (func, mbist or shift; func by default).

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set eco_mode [expr { [info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func" }]
set eco_sdc [dict get {
  func {constraints/sanetsch_func.sdc}
  mbist {constraints/sanetsch_func.sdc constraints/sanetsch_mbist.sdc}
  shift {constraints/sanetsch_shift.sdc}
} $eco_mode]
set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view_dir [file join $project_dir build/views]

# Corner name in the stage, sign-off's corner, and the SRAM and pad views' names
set eco_corners {
  slow slow_1p08V_125C slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C
}
define_corners slow fast
foreach { corner signoff_corner sram io } $eco_corners {
  set stdcell [file join $view_dir eco sg13g2_stdcell_$signoff_corner.lib]
  if { ![file exists $stdcell] } {
    utl::error FLW 980 "No repair view $stdcell: run make views."
  }
  read_liberty -corner $corner $stdcell
  read_liberty -corner $corner $pdk_lib/sg13g2_io/lib/$io.lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty -corner $corner $pdk_lib/sg13g2_sram/lib/${macro}_$sram.lib
  }
  read_liberty -corner $corner $view_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram.lib
}

read_db [file join $::env(ECO_IN) 6_final.odb]

proc eco_read_spef {} {
  foreach { corner signoff_corner sram io } $::eco_corners {
    set spef [file join $::env(ECO_SPEF) $signoff_corner.spef]
    if { ![file exists $spef] } {
      utl::error FLW 981 "No extraction $spef."
    }
    read_spef -corner $corner $spef
  }
}
eco_read_spef

# The mode's constraints, as sign-off reads them
unset -nocomplain ::env(SANETSCH_FLOW_SCAN)
set ::clock_tree_built 1
foreach { name value } [list SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE $eco_mode] {
  set ::$name $value
  set ::env($name) $value
}
set eco_here [pwd]
cd $project_dir
foreach file $eco_sdc {
  source $file
}
cd $eco_here
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# With both corners in one session the forwarded pix_clk mixes their
# latencies (the post-tree stage says more), so the pixel outputs, which
# sign-off times one corner a session, are left out of the stage's view
set_false_path -to [get_ports {pix_valid pix_sot pix_data[*]}]
eco_read_spef

# Pins that sign-off holds to other limits ([[timing.macro_pin]] of the
# sign-off configuration, passed by flow/eco.sh as ECO_MACRO_PINS)
set eco_macro_pins [expr { [info exists ::env(ECO_MACRO_PINS)] ? $::env(ECO_MACRO_PINS) : {} }]
proc eco_macro_pin { pin } {
  foreach pattern $::eco_macro_pins {
    if { [string match $pattern $pin] } {
      return 1
    }
  }
  return 0
}

# Write the view: worst slack at each corner and the slew, capacitance and
# fanout misses, as lines of a table (view, mode, corner, kind, value, item)
proc eco_view_report { label file } {
  set out [open $file w]
  puts $out "view\tmode\tcorner\tkind\tvalue\titem"
  foreach { corner signoff_corner sram io } $::eco_corners {
    # Worst slack of each check kind, named as sign-off names them: the
    # check's role, with output_ before it at a port
    foreach side {max min} {
      set worst [dict create]
      foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
        # a latch's setup and hold count as setup and hold
        set role [string map {{latch } {} {output } {}} [$end check_role]]
        set role [string map {{ } _} $role]
        if { [[$end pin] is_top_level_port] } {
          set role output_$role
        }
        set slack [expr { [$end slack] * 1e9 }]
        if { ![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0] } {
          dict set worst $role [list $slack "[get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]"]
        }
      }
      foreach role [lsort [dict keys $worst]] {
        lassign [dict get $worst $role] slack item
        puts $out [format "%s\t%s\t%s\t%s\t%.6f\t%s" $label $::eco_mode $signoff_corner $role $slack $item]
        puts [format "ECO %s: %s %s worst %s slack %.6f ns (%s)" $label $::eco_mode $signoff_corner $role $slack $item]
      }
    }
    foreach kind {max_slew max_capacitance max_fanout} {
      sta::redirect_string_begin
      report_check_types -$kind -violators -corner $corner -max_count 10000000 -no_line_splits -digits 6
      set text [sta::redirect_string_end]
      set misses 0
      set held 0
      foreach line [split $text \n] {
        if { ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack] } {
          if { [string match *VIOLATED* $line] } {
            utl::error FLW 982 "Unread line of the $kind report: $line"
          }
          continue
        }
        if { [eco_macro_pin $pin] } {
          puts $out "$label\t$::eco_mode\t$signoff_corner\t${kind}_macro_pin\t$value\t$pin (limit $limit)"
          incr held
        } else {
          puts $out "$label\t$::eco_mode\t$signoff_corner\t$kind\t$value\t$pin (limit $limit)"
          incr misses
        }
      }
      puts "ECO $label: $::eco_mode $signoff_corner $kind: $misses misses, $held on sign-off's macro pins"
    }
  }
  close $out
}
