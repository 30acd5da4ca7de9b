# Before detailed routing

# Release the clock trunk nets, which were kept from timing repair, so that
# antenna repair after detailed routing may put diodes on them
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] && [string match "core_clk_*" [$net getName]] } {
    $net setDoNotTouch 0
  }
}

# Fill the free row space with decap
source [file join [file dirname [info script]] decap.tcl]
