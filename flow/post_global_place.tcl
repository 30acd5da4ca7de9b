# After global placement

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Tie the supply pins of the lockup latches and repair buffers
global_connect
