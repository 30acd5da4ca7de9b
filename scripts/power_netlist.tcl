# Connectivity for the power breakdown

set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/sanetsch"}]
set odb_file [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) : "$signoff_dir/layout/final.odb"}]
set out_file [expr {[info exists ::env(POWER_NETLIST)] ? $::env(POWER_NETLIST) : "build/power/netlist.tsv"}]

# Find the Liberty views
if {[info exists ::env(POWER_LIBS)]} {
  set libs $::env(POWER_LIBS)
} else {
  set libs [list \
    /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
  lappend libs {*}[lsort [glob -nocomplain $signoff_dir/power/macro*.lib]]
}
foreach file [list $odb_file {*}$libs] {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}

# Load the layout
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
puts "power_netlist: [llength [$block getInsts]] instances in $odb_file"

# Mark the registers
foreach inst [all_registers -cells -edge_triggered] {
  set kind([string map {\\ {}} [get_full_name $inst]]) flop
}
foreach inst [all_registers -cells -level_sensitive] {
  set kind([string map {\\ {}} [get_full_name $inst]]) latch
}
foreach pin [all_registers -clock_pins] {
  set register_clock([string map {\\ {} / .} [get_full_name $pin]]) 1
}

file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "# power_netlist [file normalize $odb_file]"

# Write the top ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out "port\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t[string tolower [$bterm getSigType]]\t$net_name"
}

# Write every instance and its signal pins
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists kind($name)]} {
    set type $kind($name)
  } else {
    set type [string tolower [$master getType]]
  }
  puts $out "inst\t$name\t[$master getName]\t$type"
  foreach iterm [$inst getITerms] {
    set signal [$iterm getSigType]
    if {$signal eq "POWER" || $signal eq "GROUND"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
    set role [expr {[info exists register_clock($name.$pin)] ? "clock" : "-"}]
    puts $out "pin\t$name\t$pin\t[string tolower [$iterm getIoType]]\t$net_name\t$role"
    incr pins
  }
}
puts $out "end\t$pins"
close $out
puts "power_netlist: $pins pins written to $out_file"
