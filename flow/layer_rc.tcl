# Wire and via parasitics for estimates

# Per-layer values fitted to sign-off's extraction of r05-freeze (the
# extraction against the global-route guides of 15,019 nets, see the run
# record r06-correlate). The platform's values set Metal5 at half the
# extracted capacitance and every layer at four to seven times its
# resistance, so estimates missed long nets by up to 1.5 ns. Sign-off scales
# the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast
# one, and counts 20 ohm for each cut of Via1 to Via4.
set ::layer_capacitance {Metal2 1.48e-4 Metal3 1.67e-4 Metal4 1.81e-4 Metal5 1.81e-4}
set ::layer_resistance {Metal1 8.5e-4 Metal2 3.4e-4 Metal3 3.8e-4 Metal4 3.8e-4 Metal5 4.3e-4}
set ::via_resistance {Via1 2.0e-2 Via2 2.0e-2 Via3 2.0e-2 Via4 2.0e-2 TopVia1 4.0e-3 TopVia2 2.2e-3}
set ::corner_scale {slow 1.12 fast 0.88}

proc set_estimate_rc { scale args } {
  foreach { layer capacitance } $::layer_capacitance {
    set_layer_rc -layer $layer -resistance [dict get $::layer_resistance $layer] \
      -capacitance [expr { $capacitance * $scale }] {*}$args
  }
  set_layer_rc -layer Metal1 -resistance [dict get $::layer_resistance Metal1] -capacitance 1e-10 {*}$args
  dict for { via resistance } $::via_resistance {
    set_layer_rc -via $via -resistance $resistance {*}$args
  }
  set_wire_rc -signal -resistance 4.5e-4 -capacitance [expr { 1.70e-4 * $scale }] {*}$args
  set_wire_rc -clock -resistance 4.0e-4 -capacitance [expr { 1.81e-4 * $scale }] {*}$args
}

# Set each corner of the flow, or the slow values where one corner is loaded
set ::corners_set 0
dict for { corner scale } $::corner_scale {
  if { [sta::find_scene $corner] != "NULL" } {
    set_estimate_rc $scale -corner $corner
    incr ::corners_set
  }
}
if { $::corners_set == 0 } {
  set_estimate_rc [dict get $::corner_scale slow]
}
