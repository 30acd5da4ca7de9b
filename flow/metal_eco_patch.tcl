# Metal-only ECO: patch the netlist on spares

read_db $::env(ECO_START)
set block [ord::get_db_block]
set changed [dict create]
set used {}

# Connect an instance's pins to named nets, new ones where needed
proc eco_gate { name args } {
  global block changed used
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 950 "ECO patch names a missing instance $name."
  }
  # Spares and their tie nets are dont_touch until used
  if { [string match spare_* $name] } {
    lappend used $inst
    $inst setDoNotTouch 0
  }
  foreach { pin net_name } $args {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 951 "ECO patch names a missing pin $name/$pin."
    }
    set old [$iterm getNet]
    if { $old != "NULL" } {
      dict set changed [$old getName] 1
      $old setDoNotTouch 0
      $iterm disconnect
    }
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      if { ![string match status_* $net_name] } {
        utl::error FLW 952 "ECO patch names a missing net $net_name."
      }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    $iterm connect $net
    dict set changed $net_name 1
  }
}

source $::env(ECO_PATCH)

# Refuse to touch a clock or non-default-rule net
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { [$net getSigType] != "SIGNAL" || [$net getNonDefaultRule] != "NULL" || [$net isSpecial] } {
    utl::error FLW 953 "ECO would change net $name ([$net getSigType])."
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isClocked] || [[$iterm getMTerm] getSigType] == "CLOCK" } {
      utl::error FLW 954 "ECO would change net $name, which reaches a clock pin."
    }
  }
}

# Release the changed nets' wires for rerouting
set out [open $::env(ECO_OUT)/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $out $name
}
close $out
puts "ECO: [dict size $changed] nets changed"

# Report each spare used, with its group and its distance to the cells it now drives or reads
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(ECO_OUT)/spares_used.txt w]
puts $out [format "%-22s %-16s %6s %9s %9s %12s" spare type group x_um y_um farthest_um]
foreach inst $used {
  set name [$inst getName]
  regexp {^spare_(\d+)_} $name -> group
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] == $inst } {
        continue
      }
      set other_box [[$other getInst] getBBox]
      set ox [expr { ([$other_box xMin] + [$other_box xMax]) / 2 }]
      set oy [expr { ([$other_box yMin] + [$other_box yMax]) / 2 }]
      set farthest [expr { max($farthest, abs($ox - $x) + abs($oy - $y)) }]
    }
  }
  puts $out [format "%-22s %-16s %6s %9.1f %9.1f %12.1f" $name [[$inst getMaster] getName] $group \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { double($farthest) / $dbu }]]
}
close $out

write_db $::env(ECO_OUT)/eco_patched.odb
write_def $::env(ECO_OUT)/eco_patched.def
