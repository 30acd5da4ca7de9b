# Net names apart from cell names

# Rename every net that has the name of a cell, such as the tree buffers'
# output nets, since a Verilog netlist can't hold both in one scope
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if { $net != "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Unique names: $renamed nets renamed apart from their cells"
