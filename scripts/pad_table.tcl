# Pad table

# List the pad cells of a block, one row {side slot cell signal direction x y}
# each. Sides run west, east, north, south, and slots from 1 at the south end
# of the west and east sides and at the west end of the north and south sides.
# The bond-pad centre x y is in um, and empty for a pad without a bond pad.
proc pad_table { block } {
  set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
  set die [$block getDieArea]
  set placed {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if { ![string match sg13g2_IOPad* $cell] } {
      continue
    }

    # Name the signal, by the supply or by the port on the pad pin
    if { [dict exists $supplies $cell] } {
      set signal [dict get $supplies $cell]
    } else {
      set signal unconnected
      set net [[$inst findITerm pad] getNet]
      if { $net != "NULL" && [llength [$net getBTerms]] == 1 } {
        set signal [[lindex [$net getBTerms] 0] getName]
      }
    }
    set port [$block findBTerm $signal]
    if { $port == "NULL" } {
      set direction none
    } elseif { [$port getSigType] in {POWER GROUND} } {
      set direction [string tolower [$port getSigType]]
    } else {
      set direction [string tolower [$port getIoType]]
    }

    # Find the side by the nearest die edge
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set edges [list \
      west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
      south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
    set side west
    dict for {edge distance} $edges {
      if { $distance < [dict get $edges $side] } {
        set side $edge
      }
    }
    set along [expr { $side in {west east} ? $y : $x }]

    # Take the centre of the bond pad that place_bondpad named after the pad
    set centre {}
    set bond [$block findInst IO_BOND_[$inst getName]]
    if { $bond != "NULL" } {
      set bond_box [$bond getBBox]
      set scale [expr { 2.0 * [$block getDbUnitsPerMicron] }]
      set centre [list \
        [format %.2f [expr { ([$bond_box xMin] + [$bond_box xMax]) / $scale }]] \
        [format %.2f [expr { ([$bond_box yMin] + [$bond_box yMax]) / $scale }]]]
    }
    dict lappend placed $side [list $along $cell $signal $direction {*}$centre]
  }

  # Number the slots along each side
  set rows {}
  foreach side {west east north south} {
    if { ![dict exists $placed $side] } {
      continue
    }
    set slot 0
    foreach pad [lsort -integer -index 0 [dict get $placed $side]] {
      incr slot
      lappend rows [list $side $slot {*}[lrange $pad 1 end]]
    }
  }
  return $rows
}
