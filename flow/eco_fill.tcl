# Fill the rows of the routed repair stage's spliced database again
#
# Usage: ECO_DB=.../6_1_fill.odb openroad -exit flow/eco_fill.tcl
# (flow/eco.sh); the database is written back in place.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement {sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "ECO fill: [expr { [llength [$block getInsts]] - $before }] fill cells placed"
write_db $::env(ECO_DB)
