# TopMetal2 space beside a wide line (the kit's recommended rule TM2.bR)
#
# Min. space of TopMetal2 lines, if at least one line is wider than 5.0 um
# and the parallel run is more than 50.0 um, is 5.0 um. The kit's deck
# states the rule as a separation between TopMetal2 and its own wide part,
# which KLayout 0.30 never reports for two separate lines (a 3 um gap
# between two 10 x 100 um lines passes it), so it is checked here as a
# space check on TopMetal2 whose pairs touch a wide line.
#
# klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS -rd topcell=TOP -rd report=LYRDB
source($input, $topcell)
report("TopMetal2 space beside a wide line", $report)
deep
tm2 = input(134, 0)
# the parts of TopMetal2 more than 5.0 um wide
wide = tm2.sized(-2.5.um).sized(2.5.um)
pairs = tm2.space(5.0.um, projection, projection_limits(50.001.um, nil))
markers = pairs.polygons.interacting(wide)
markers.output("TM2.bR", "Min. space of TopMetal2 lines, if at least one is wider than 5.0 um over a parallel run of more than 50.0 um, is 5.0 um")
puts "TM2.bR markers: #{markers.count}"
markers.each { |m| b = m.bbox; puts "TM2.bR at (%.2f, %.2f) to (%.2f, %.2f)" % [b.left, b.bottom, b.right, b.top] }
