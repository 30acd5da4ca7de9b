# Pad ring

# List the pads of each side, west and east from south to north, north and
# south from west to east. A signal pad is named by its port, a supply pad
# by its instance.
set west_pads {
  pad_west_01_iovdd rx_afull rx_valid
  rx_data[0] rx_data[1] rx_data[2] rx_data[3]
  rx_data[4] rx_data[5] rx_data[6] rx_data[7]
  pad_west_12_vdd rx_clk pad_west_14_vss
  rx_data[8] rx_data[9] rx_data[10] rx_data[11]
  rx_data[12] rx_data[13] rx_data[14] rx_data[15]
}
set east_pads {
  pad_east_01_iovss
  pix_data[0] pix_data[1] pix_data[2] pix_data[3]
  pix_data[4] pix_data[5] pix_data[6] pix_data[7]
  pad_east_10_vdd pad_east_11_vss
  pix_data[8] pix_data[9] pix_data[10] pix_data[11]
  pix_data[12] pix_data[13] pix_data[14] pix_data[15]
  pix_sot pix_valid pix_clk
}
set north_pads {
  pad_north_01_vdd pad_north_02_vss pad_north_03_iovdd
  pad_north_04_iovss pad_north_05_vdd pad_north_06_vss
  pix_data[31] pix_data[30] pix_data[29] pix_data[28]
  pix_data[27] pix_data[26] pix_data[25] pix_data[24]
  pix_data[23] pix_data[22] pix_data[21] pix_data[20]
  pix_data[19] pix_data[18] pix_data[17] pix_data[16]
}
set south_pads {
  core_clk pad_south_02_vss core_rst_n link_rst_n pad_south_05_vdd
  test_mode scan_en scan_in[0] scan_in[1] pad_south_10_iovdd pad_south_11_iovss
  scan_out[0] scan_out[1] mbist_start pad_south_15_vss mbist_done
  mbist_fail pad_south_18_vdd status_error pad_south_20_iovdd pad_south_21_iovss
}

# Name the pad ring's rails after their supplies
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Make the pad rows, 140 um inside the die edge for seal ring and bond pads
set pad_length 180
set pad_width 80
set ring_offset 140
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $ring_offset

# Find each pad instance, a signal pad through its port
set block [ord::get_db_block]
proc find_pad { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port != "NULL" } {
    foreach iterm [[$port getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isPad] } {
        return [[$iterm getInst] getName]
      }
    }
    utl::error FLW 901 "Port $name reaches no pad cell."
  }
  if { [$block findInst $name] == "NULL" } {
    utl::error FLW 902 "No port or pad instance $name for the pad list."
  }
  return $name
}

# Place each side's pads with equal gaps, so that no two pads abut
set row_length [expr { [ord::dbu_to_microns [[$block getDieArea] dx]] - 2 * ($ring_offset + $pad_length) }]
foreach {row pads} [list IO_WEST $west_pads IO_EAST $east_pads IO_NORTH $north_pads IO_SOUTH $south_pads] {
  set count [llength $pads]
  set gap [expr { int(($row_length - $count * $pad_width) / ($count + 1)) }]
  if { $gap < 1 } {
    utl::error FLW 904 "$row holds $count pads in $row_length um."
  }
  set start [expr { $ring_offset + $pad_length + ($row_length - $count * $pad_width - ($count - 1) * $gap) / 2 }]
  set start [expr { round($start) }]
  set index 0
  foreach name $pads {
    place_pad -row $row -location [expr { $start + $index * ($pad_width + $gap) }] [find_pad $name]
    incr index
  }
}

# Check that the list holds every pad cell
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced] } {
    utl::error FLW 903 "Pad [$inst getName] is left out of the pad list."
  }
}

# Place corners and I/O fillers
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Place a bond pad outside every pad cell
set pad_cells {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pad_cells [string map {[ \\[ ] \\]} [$inst getName]]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells

remove_io_rows
