source flow/settings.tcl

read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin's net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  global clock_of
  set name [$net getName]
  if {[info exists clock_of($name)]} {
    return $clock_of($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
  }
  set clock_of($name) $port
  return $port
}

# The clock gate whose output clocks a flop, or the port for an ungated flop. The tree
# does not exist yet, so the gate drives the flop's clock net directly.
proc clock_gate {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return [clock_port $net]
}

# Spare flops come without scan enable, and take it from the nearest flop's branch
# of the scan_en tree.
set enable_taps {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {[string match SDFH* [[$inst getMaster] getName]] && [$pin getNet] ne "NULL"} {
    lappend enable_taps [list {*}[$inst getLocation] [$pin getNet]]
  }
}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {![string match spare_* [$inst getName]] || $pin eq "NULL" || [$pin getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach tap $enable_taps {
    set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set net [lindex $tap 2]
    }
  }
  $pin connect $net
}

# scan flops by clock
set flops(clk_core) {}
set flops(clk_apb) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [clock_port $clock_net]
  if {![info exists flops($port)]} {
    error "[$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst $x $y [clock_gate $clock_net]]
}

# A chain runs up one half of its slice and down the other, snaking across each
# band of rows, so that it starts and ends at its pins on the south edge.
set band [expr {round(2.16 * $dbu)}]

proc snake {members ascending} {
  global band
  set bands {}
  foreach member $members {
    dict lappend bands [expr {[lindex $member 2] / $band}] $member
  }
  set order {}
  set index 0
  foreach key [lsort -integer [dict keys $bands]] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer -index 1 $direction [dict get $bands $key]]
    incr index
  }
  if {!$ascending} {
    set order [lreverse $order]
  }
  return $order
}

proc location_order {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  return [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]
}

# Branches of different clock gates can arrive tens of picoseconds apart, and a shift
# link between them then needs hold buffers. So a chain visits the flops of one gate
# together, in the order of the location snake, and takes the gates in the order of
# their members' median place on that snake.
proc chain_order {members} {
  set order [location_order $members]
  set places [dict create]
  set index 0
  foreach member $order {
    dict lappend places [lindex $member 3] $index
    incr index
  }
  set ranks {}
  dict for {gate indices} $places {
    lappend ranks [list $gate [lindex $indices [expr {[llength $indices] / 2}]]]
  }
  set grouped {}
  foreach rank [lsort -integer -index 1 $ranks] {
    set gate [lindex $rank 0]
    foreach member $order {
      if {[lindex $member 3] eq $gate} {
        lappend grouped $member
      }
    }
  }
  return $grouped
}

# A chain must not end on a synchronizer's first stage, nor on a flop whose output
# is already a port, so such a tail trades places with the nearest one before it.
proc fit_tail {order} {
  global sync_first_stage_pattern
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $order $i 0]
    set net [[$inst findITerm QN] getNet]
    if {![string match $sync_first_stage_pattern [$inst getName]] && $net ne "NULL" && [$net getBTermCount] == 0} {
      break
    }
  }
  if {$i < 0} {
    error "no flop can end the chain"
  }
  set last [lindex $order $i]
  return [concat [lreplace $order $i $i] [list $last]]
}

# Constant scan outputs leave their tie cells, and any buffers behind them, unused.
proc free_port {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [$net getFirstOutput]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# The ports were buffered before the chains existed, so each scan port gets its
# own buffer here, placed at the pin and legalized with the rest.
proc port_buffer {bterm name} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc gate_changes {order} {
  set changes 0
  set previous [lindex $order 0 3]
  foreach member $order {
    if {[lindex $member 3] ne $previous} {
      incr changes
    }
    set previous [lindex $member 3]
  }
  return $changes
}

proc stitch {chain order} {
  global block
  set input [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $input scan_in_buffer_$chain]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $port_net
  }
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $net

  set length 0
  set previous ""
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $member 1] - [lindex $previous 1]) + abs([lindex $member 2] - [lindex $previous 2])}]
    }
    set previous $member
  }

  free_port "scan_out\[$chain\]"
  set output [$block findBTerm "scan_out\[$chain\]"]
  set buffer [port_buffer $output scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  return $length
}

# core chains: equal shares of the flops, by slice from west to east
set core [lsort -integer -index 1 $flops(clk_core)]
set count [llength $core]
file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
puts $report "chain clock flops wire_um gate_changes first last"
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set order [fit_tail [chain_order [lrange $core $first $last]]]
  set length [stitch $chain $order]
  puts $report [format "%d clk_core %d %.0f %d %s %s" $chain [llength $order] [expr {$length / double($dbu)}] \
    [gate_changes $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# register file chain
set order [fit_tail [chain_order $flops(clk_apb)]]
set length [stitch $core_chains $order]
puts $report [format "%d clk_apb %d %.0f %d %s %s" $core_chains [llength $order] [expr {$length / double($dbu)}] \
  [gate_changes $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
close $report

# every scan flop on a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is on no chain"
  }
}

write_db $::env(OUTPUT)
