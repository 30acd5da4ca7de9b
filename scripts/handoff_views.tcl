# Hand-off views

# Run by scripts/handoff.sh, one session per view kind:
#   HANDOFF_VIEW=physical  LEF abstract and both netlists
#   HANDOFF_VIEW=sdc       one mode's constraints as the timer reads them
#   HANDOFF_VIEW=liberty   the timing model at one corner
# HANDOFF_DB names the database and HANDOFF_OUT the file or folder written.
# HANDOFF_LIBS, HANDOFF_SDC, HANDOFF_SPEF and HANDOFF_CORNER give the rest.

set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUT)

# Load the Liberty of one corner
if { $view != "physical" } {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(HANDOFF_DB)

switch $view {
  physical {
    # Write the abstract
    write_abstract_lef $output/sanetsch.lef

    # Find the physical-only masters: fill, decap, tap, antenna diodes, pad
    # fillers and corners, and bond pads
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set type [$master getType]
        if { [string match CORE_SPACER $type] || [string match CORE_ANTENNACELL $type]
             || [string match CORE_WELLTAP $type] || [string match ENDCAP* $type]
             || [string match PAD_SPACER $type] || [string match COVER* $type] } {
          lappend physical [$master getName]
        }
      }
    }
    puts "Physical-only masters: [lsort $physical]"

    # Write the netlists
    write_verilog $output/sanetsch_physical.v
    write_verilog -remove_cells $physical $output/sanetsch.v
  }

  sdc {
    foreach sdc $::env(HANDOFF_SDC) {
      read_sdc $sdc
    }
    write_sdc -no_timestamp $output
  }

  liberty {
    foreach sdc $::env(HANDOFF_SDC) {
      read_sdc $sdc
    }

    # Propagate the clocks, as the tree is built
    foreach clock [all_clocks] {
      if { ![$clock is_virtual] } {
        set_propagated_clock $clock
      }
    }
    read_spef $::env(HANDOFF_SPEF)
    report_parasitic_annotation

    # Report the worst paths, to compare with the model
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end

    write_timing_model -library_name sanetsch_$::env(HANDOFF_CORNER) -cell_name sanetsch $output
  }

  default {
    puts "Error: unknown view $view"
    exit 1
  }
}
