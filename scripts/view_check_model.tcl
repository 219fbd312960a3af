source flow/settings.tcl
source scripts/view_slacks.tcl

# a parent that holds one copy of the block, with its ports brought out
set netlist [open $::env(NETLIST) r]
set declarations {}
set names {}
set connections {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
    lappend connections ".$name\($name\)"
  } elseif {[llength $names] > 0 && [regexp {^\s*(wire|[A-Za-z_]\w*\s+[A-Za-z_\\])} $line]} {
    break
  }
}
close $netlist
if {[llength $names] == 0} {
  error "no ports read from $::env(NETLIST)"
}
set parent $::env(WORK)/parent.v
set channel [open $parent w]
puts $channel "module parent([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  dsc_culler u_block([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_lef $tech_lef
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW)
read_verilog $parent
link_design parent
read_sdc $::env(PARENT_SDC)
report_port_slacks $::env(REPORT) $::env(MODE)

# The view may be at most 1 ps optimistic against the flat block, and at most 10 ps
# pessimistic, in every port group.
set flat {}
set channel [open $::env(FLAT) r]
foreach {group side slack} [read $channel] {
  dict set flat "$group $side" $slack
}
close $channel
set channel [open $::env(REPORT) r]
set failed 0
set compared 0
foreach {group side slack} [read $channel] {
  if {![dict exists $flat "$group $side"]} {
    puts "FAIL $group $side has no flat figure"
    set failed 1
    continue
  }
  set difference [expr {$slack - [dict get $flat "$group $side"]}]
  set verdict ok
  if {$difference > 1.0 || $difference < -10.0} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%-4s %-9s %s view %7.1f flat %7.1f difference %5.1f ps" $verdict $group $side \
    $slack [dict get $flat "$group $side"] $difference]
  incr compared
}
close $channel
if {$compared != [dict size $flat]} {
  puts "FAIL $compared groups compared, [dict size $flat] in the flat figures"
  set failed 1
}
if {$failed} {
  puts "FAIL the view $::env(VIEW) departs from the flat block"
  exit 1
}
puts "PASS the view $::env(VIEW) is within 1 ps optimistic and 10 ps pessimistic of the flat block"
