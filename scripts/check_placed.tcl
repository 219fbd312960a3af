source flow/settings.tcl

set violations 0
set reported [dict create]

proc fail {kind message} {
  global violations reported
  incr violations
  dict incr reported $kind
  if {[dict get $reported $kind] <= 20} {
    puts "FAIL $kind: $message"
  }
}

# What one command prints, kept off the screen and returned as lines.
proc messages_of {command} {
  if {[catch {tee -quiet -variable output $command} error]} {
    append output "\n$error"
  }
  set lines {}
  foreach line [split $output \n] {
    if {[string trim $line] ne "" && ![string match {\[INFO *} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

foreach name {INPUT_DB SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $name is not set or cannot be read"
    exit 1
  }
}
read_db $::env(INPUT_DB)
read_libraries

set block [ord::get_db_block]
set mode [file rootname [file tail $::env(SDC)]]

# Every object that the constraints name must exist, so any message of the read fails.
foreach line [messages_of [list read_sdc $::env(SDC)]] {
  fail constraints "$mode: $line"
}

# unconstrained endpoints
foreach line [messages_of [list check_setup -verbose -unconstrained_endpoints -no_clock]] {
  fail timing "$mode: $line"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail macro "no macros in the design"
}
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail macro "$name is in [$inst getOrient], which leaves its pins unreachable"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name reaches outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail macro "$name and [$other getName] overlap"
    }
  }
}
foreach line [messages_of [list check_placement]] {
  fail placement $line
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  set lines [messages_of [list check_power_grid -net $net]]
  if {[llength $lines] > 0} {
    fail grid "$net has [llength $lines] faults, such as [lindex $lines 0]"
  }
}

dict for {kind count} $reported {
  if {$count > 20} {
    puts "FAIL $kind: [expr {$count - 20}] more not listed"
  }
}
if {$violations > 0} {
  puts "placed design check failed in $mode with $violations faults"
  exit 1
}
puts "placed design check passed in $mode: constraints read cleanly, no unconstrained endpoint,\
[llength $macros] macros fixed inside the core, every supply pin connected, VDD and VSS grids whole"
exit 0
