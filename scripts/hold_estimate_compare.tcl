# usage: tclsh scripts/hold_estimate_compare.tcl ESTIMATED EXTRACTED
# Extracted minus estimated hold slack at each endpoint, by mode and class of endpoint,
# over the endpoints whose estimated slack lies below LIMIT ps (default 30), where
# hold repair acts.
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/hold_estimate_compare.tcl ESTIMATED EXTRACTED"
  exit 1
}
set limit [expr {[info exists env(LIMIT)] ? $env(LIMIT) : 30.0}]

proc read_slacks {file} {
  set slacks [dict create]
  set input [open $file]
  set number 0
  while {[gets $input line] >= 0} {
    incr number
    if {[llength $line] != 4 || ![string is double [lindex $line 3]]} {
      puts stderr "$file:$number: cannot read '$line'"
      exit 1
    }
    lassign $line mode class pin slack
    dict set slacks "$mode $pin" [list $class $slack]
  }
  close $input
  if {[dict size $slacks] == 0} {
    puts stderr "$file holds no endpoints"
    exit 1
  }
  return $slacks
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}

set estimated [read_slacks [lindex $argv 0]]
set extracted [read_slacks [lindex $argv 1]]
set groups [dict create]
set missing 0
dict for {key entry} $estimated {
  lassign $entry class slack
  if {![dict exists $extracted $key]} {
    incr missing
    continue
  }
  if {$slack >= $limit} {
    continue
  }
  set mode [lindex $key 0]
  dict lappend groups "$mode $class" [expr {[lindex [dict get $extracted $key] 1] - $slack}]
}
if {$missing > 0} {
  puts "$missing endpoints of the estimate are missing from the extraction"
}

puts [format "%-6s %-12s %7s %8s %8s %8s %8s %8s" mode class ends worst 1% 5% median mean]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-6s %-12s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$group [llength $values] \
    [tcl::mathfunc::min {*}$values] [percentile $values 0.01] [percentile $values 0.05] \
    [percentile $values 0.5] $mean]
}
