# Antenna diodes beside the SRAM inputs
#
# An SRAM input's gates lie inside the macro, under the macro's own Metal1
# and Metal2 wire, which check_antennas does not count: the kit's LEF gives
# most inputs up to 41% of the cumulative area ratio limit of 200 in that
# wire alone, and the self-test enables (A_BIST_EN, B_BIST_EN) up to 204. A
# route that leaves such a pin on Metal3 or above can then pass
# repair_antennas, with its 30% margin, and still be over the limit on the
# GDS (coefficient bank 1's A_BIST_ADDR[6] at 254 on Metal3 in the kit's
# antenna rules counted with each diode or driver joined only from its own
# metal). Each SRAM input on a signal or clock net therefore gets a diode of
# its own in the first free row sites in front of its pin, past the macro's
# halo, before global placement. The diodes are FIRM, so placement works
# round them, and the clock trunk's fixed buffers keep off their sites
# (flow/clock_trunk.tcl); each diode keeps the name of its pin in the
# property sanetsch_macro_pin.
#
# Repair can later put a buffer between an SRAM pin and its diode. The
# procedure macro_diodes::rejoin, run after each repair that can (the global
# route's hook and the routed repair stage), joins each diode to the net of
# its pin again.

namespace eval macro_diodes {
  variable property sanetsch_macro_pin
  variable prefix MACRO_ANTENNA_
}

proc macro_diodes::diode_master {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] == "CORE_ANTENNACELL" } {
        return $master
      }
    }
  }
  utl::error FLW 986 "No antenna diode cell in the libraries."
}

# The SRAM inputs on signal and clock nets: list of {macro iterm net x y side}
proc macro_diodes::sram_inputs {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      if { [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      set distances [list \
        [list bottom [expr { $y - [$box yMin] }]] \
        [list top [expr { [$box yMax] - $y }]] \
        [list left [expr { $x - [$box xMin] }]] \
        [list right [expr { [$box xMax] - $x }]]]
      set side [lindex [lsort -integer -index 1 $distances] 0 0]
      if { $side ni {bottom top} } {
        utl::error FLW 987 "[$inst getName]/[[$iterm getMTerm] getName] is on the macro's $side edge;\
          diodes are placed only in front of a bottom or top edge."
      }
      lappend pins [list $inst $iterm $net $x $y $side]
    }
  }
  return $pins
}

proc macro_diodes::insert {} {
  variable property
  variable prefix
  set block [ord::get_db_block]
  set master [diode_master]
  set width [$master getWidth]
  set search [ord::microns_to_dbu 100]

  # Row sites taken by fixed cells
  set rows [$block getRows]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [[$inst getMaster] isPad] } {
      continue
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      continue
    }
    set box [$inst getBBox]
    set index -1
    foreach row $rows {
      incr index
      set rbox [$row getBBox]
      if { [$rbox yMin] >= [$box yMax] || [$rbox yMax] <= [$box yMin]
           || [$rbox xMin] >= [$box xMax] || [$rbox xMax] <= [$box xMin] } {
        continue
      }
      set site [[$row getSite] getWidth]
      for { set s [expr { ([$box xMin] - [$rbox xMin]) / $site }] } \
          { $s * $site + [$rbox xMin] < [$box xMax] } { incr s } {
        dict set taken "$index $s" 1
      }
    }
  }

  # Row boxes, read once
  set row_boxes {}
  set index -1
  foreach row $rows {
    incr index
    set rbox [$row getBBox]
    lappend row_boxes [list $row $index [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax] \
      [[$row getSite] getWidth]]
  }

  set pins [sram_inputs]
  # Place pins in order along each edge, so that neighbours stay in order
  set pins [lsort -integer -index 3 $pins]
  set count 0
  set farthest 0
  set farthest_pin ""
  foreach entry $pins {
    lassign $entry inst iterm net x y side
    set box [$inst getBBox]
    set best {}
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set by1 [$box yMax]
    foreach row_box $row_boxes {
      lassign $row_box row name rx0 ry0 rx1 ry1 site
      if { $side == "bottom" } {
        if { $ry1 > $by0 || $by0 - $ry1 > $search } {
          continue
        }
        set dy [expr { $by0 - $ry0 }]
      } else {
        if { $ry0 < $by1 || $ry0 - $by1 > $search } {
          continue
        }
        set dy [expr { $ry1 - $by1 }]
      }
      if { $rx1 - $width < $x - $search || $rx0 > $x + $search } {
        continue
      }
      set nsites [expr { $width / $site }]
      set last [expr { ($rx1 - $rx0) / $site - $nsites }]
      set target [expr { int(round(double($x - $width / 2 - $rx0) / $site)) }]
      # Nearest free run of sites to the target in this row
      for { set step 0 } { $step * $site <= $search } { incr step } {
        set found -1
        foreach s [list [expr { $target + $step }] [expr { $target - $step }]] {
          if { $s < 0 || $s > $last } {
            continue
          }
          set free 1
          for { set k 0 } { $k < $nsites } { incr k } {
            if { [dict exists $taken "$name [expr { $s + $k }]"] } {
              set free 0
              break
            }
          }
          if { $free } {
            set found $s
            break
          }
        }
        if { $found >= 0 } {
          set sx [expr { $rx0 + $found * $site }]
          set cost [expr { abs($sx + $width / 2 - $x) + $dy }]
          if { $best == {} || $cost < [lindex $best 0] } {
            set best [list $cost $row $name $found $sx $ry0 $nsites]
          }
          break
        }
      }
    }
    if { $best == {} } {
      utl::error FLW 988 "No free row site within 100 um of\
        [$inst getName]/[[$iterm getMTerm] getName] for its antenna diode."
    }
    lassign $best cost row name s sx sy nsites
    for { set k 0 } { $k < $nsites } { incr k } {
      dict set taken "$name [expr { $s + $k }]" 1
    }
    set diode [odb::dbInst_create $block $master "$prefix$count"]
    $diode setOrient [$row getOrient]
    $diode setLocation $sx $sy
    $diode setPlacementStatus FIRM
    foreach diode_iterm [$diode getITerms] {
      if { [$diode_iterm isInputSignal] } {
        $diode_iterm connect $net
      }
    }
    odb::dbStringProperty_create $diode $property "[$inst getName]/[[$iterm getMTerm] getName]"
    if { $cost > $farthest } {
      set farthest $cost
      set farthest_pin "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    incr count
  }
  global_connect
  utl::info FLW 989 [format "%d antenna diodes placed in front of the SRAM inputs; the farthest,\
    for %s, %.1f um from its pin (x distance and rows)." $count $farthest_pin \
    [ord::dbu_to_microns $farthest]]
  return $count
}

# Join each diode to its pin's net again where repair put a buffer between
# them; error if an SRAM input on a signal or clock net has no diode
proc macro_diodes::rejoin {} {
  variable property
  set block [ord::get_db_block]
  set with_diode [dict create]
  set rejoined 0
  foreach diode [$block getInsts] {
    set prop [odb::dbStringProperty_find $diode $property]
    if { $prop == "NULL" } {
      continue
    }
    set pin_name [$prop getValue]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      utl::error FLW 990 "Antenna diode [$diode getName] belongs to $pin_name, which is not in the design."
    }
    set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
    set net [$iterm getNet]
    foreach diode_iterm [$diode getITerms] {
      if { ![$diode_iterm isInputSignal] } {
        continue
      }
      if { $net != "NULL" && [$diode_iterm getNet] != $net } {
        $diode_iterm disconnect
        $diode_iterm connect $net
        incr rejoined
      }
    }
    dict set with_diode $pin_name 1
  }
  set missing 0
  foreach entry [sram_inputs] {
    lassign $entry inst iterm
    if { ![dict exists $with_diode "[$inst getName]/[[$iterm getMTerm] getName]"] } {
      incr missing
      utl::warn FLW 991 "[$inst getName]/[[$iterm getMTerm] getName] has no antenna diode."
    }
  }
  if { $missing > 0 } {
    utl::error FLW 992 "$missing SRAM inputs have no antenna diode."
  }
  utl::info FLW 993 "[dict size $with_diode] SRAM input diodes checked; $rejoined joined again to their pin's net."
  return $rejoined
}
