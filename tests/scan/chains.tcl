lassign $argv netlist_file output_file
set chain_count 8

set channel [open $netlist_file]
set text [read $channel]
close $channel

# loads that can carry a scan path
array set loads {}
set flops {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    lappend loads($source) [list buffer $target]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name body]} {
    continue
  }
  if {![regexp {^(BUF|HB|INV|SDF)} $master -> kind]} {
    continue
  }
  array unset pin
  foreach {- pin_name net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    set pin($pin_name) $net
  }
  # a spare cell's open output carries no chain
  if {$kind ne "SDF" && ![info exists pin(Y)]} {
    continue
  }
  switch $kind {
    BUF - HB {
      lappend loads($pin(A)) [list buffer $pin(Y)]
    }
    INV {
      lappend loads($pin(A)) [list inverter $pin(Y)]
    }
    SDF {
      lappend flops $name
      if {[info exists pin(SI)] && [info exists pin(QN)]} {
        lappend loads($pin(SI)) [list flop $pin(QN) $name]
      }
    }
  }
}

# scan loads reached from a net through buffers and inverters, each with its inversions
proc scan_loads {start} {
  global loads
  set found {}
  set queue [list [list $start 0]]
  set visited [dict create $start 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[regexp {^scan_out\[\d+\]$} $net]} {
      lappend found [list port $net $inversions]
    }
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load kind next name
      switch $kind {
        flop {
          lappend found [list flop $next $inversions $name]
        }
        buffer - inverter {
          if {![dict exists $visited $next]} {
            dict set visited $next 1
            lappend queue [list $next [expr {$inversions + ($kind eq "inverter")}]]
          }
        }
      }
    }
  }
  return $found
}

set failures {}
set lengths {}
set inverts {}
array set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set inversions 0
  while 1 {
    set found [scan_loads $net]
    if {[llength $found] != 1} {
      lappend failures "chain $chain: net $net reaches [llength $found] scan loads after $length flops"
      break
    }
    lassign [lindex $found 0] kind next path_inversions name
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$next ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends on $next"
      }
      break
    }
    if {[info exists chain_of($name)]} {
      lappend failures "chain $chain: $name is already on chain $chain_of($name)"
      break
    }
    set chain_of($name) $chain
    incr length
    incr inversions
    set net $next
  }
  lappend lengths $length
  lappend inverts [expr {$inversions % 2}]
  puts [format "chain %d  %5d flops  %s" $chain $length [expr {$inversions % 2 ? "inverts" : "keeps polarity"}]]
}

set missing {}
foreach name $flops {
  if {![info exists chain_of($name)]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] of [llength $flops] scan flops are on no chain, first [lindex $missing 0]"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

set output [open $output_file w]
puts $output "localparam int chain_count = $chain_count;"
puts $output "localparam int chain_length \[chain_count\] = '{[join $lengths {, }]};"
puts $output "localparam bit chain_inverts \[chain_count\] = '{[join $inverts {, }]};"
close $output
puts "[llength $flops] scan flops on $chain_count chains"
