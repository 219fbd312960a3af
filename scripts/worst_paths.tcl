source flow/route_settings.tcl

set path_count 5

set report ""
if {[info exists ::env(REPORT)]} {
  file mkdir [file dirname $::env(REPORT)]
  set report [open $::env(REPORT) w]
}

proc say {line} {
  global report
  puts $line
  if {$report ne ""} {
    puts $report $line
    flush $report
  }
}

proc stop {message} {
  say "FAIL $message"
  exit 1
}

# inputs
foreach name {INPUT SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {INPUT SDC} {
  if {![file readable $::env($name)]} {
    stop "$name $::env($name) cannot be read"
  }
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file readable $spef]} {
    stop "SPEF $spef cannot be read"
  }
}
set mode [file rootname [file tail $::env(SDC)]]
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
}

# Setup is read at the slow corner and hold at the fast one.
set corner $::env(CORNER)
switch $corner {
  ss {
    set libs $slow_libs
    set side max
    set check setup
  }
  ff {
    set libs $fast_libs
    foreach master $sram_masters {
      lappend libs $lib_dir/$master.lib
    }
    set side min
    set check hold
  }
  default {
    stop "CORNER is $corner, not ss or ff"
  }
}

# design and corner
set input $::env(INPUT)
if {[file extension $input] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
  }
  read_def $input
} else {
  read_db $input
}
foreach lib $libs {
  read_liberty $lib
}

# constraints and wiring
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Each point is named by the loop cycle in which its register or macro pin holds
# the value. Parent stage k registers hold in cycle k + 1, since the parent starts
# in the read cycle, and the lanes' stage k registers hold in cycle k.
proc loop_stage {point role} {
  set slash [string last / $point]
  if {$slash < 0} {
    return "outside the loop"
  }
  set inst [string range $point 0 [expr {$slash - 1}]]
  set pin [string range $point [expr {$slash + 1}] end]

  # macros
  if {[regexp {^u_fill\.u_bank[0-9]+\.u_ram$} $inst]} {
    if {$role eq "start"} {
      return "1 pyramid read"
    }
    if {[regexp {^(addr_in|ce_in)} $pin]} {
      return "0 issue"
    }
    return "outside the loop"
  }
  if {$inst eq "u_sequencer.u_work_queue.u_ram"} {
    if {$role eq "start"} {
      return "12 queue data"
    }
    if {[regexp {^(ren_in|raddr_in)} $pin]} {
      return "11 queue read"
    }
    return "10 queue write"
  }
  if {$inst eq "u_sequencer.u_leaf_queue.u_ram"} {
    if {$role eq "end" && [regexp {^(wen_in|waddr_in|wdata_in)} $pin]} {
      return "10 queue write"
    }
    return "outside the loop"
  }

  # context table, written by base setup and read by the parent stage
  if {[regexp {^u_context\.g_entry\[[0-9]+\]\.entry_geometry} $inst] && $role eq "start"} {
    return "1 context read"
  }

  # sequencer
  if {[regexp {^u_sequencer\.(u_issue_gate|issue_stage)} $inst]} {
    return "0 issue"
  }
  if {[regexp {^u_sequencer\.(u_read_gate|read_stage)} $inst]} {
    return "1 read"
  }
  if {[regexp {^u_sequencer\.g_tag\[([0-9]+)\]} $inst -> cycle]} {
    return "$cycle tag"
  }
  if {[regexp {^u_sequencer\.(u_result_gate|result|work_write_pointer|leaf_write_pointer|g_two_lanes\.first_half)} $inst]} {
    return "10 result"
  }
  if {[regexp {^u_sequencer\.(u_count_gate|outstanding)} $inst]} {
    return "10 count"
  }
  if {[regexp {^u_sequencer\.u_work_fetch\.} $inst]} {
    return "11-13 work fetch"
  }

  # parent stage
  if {[regexp {^u_parent\.u_valid_gate} $inst]} {
    return "2-4 parent valid"
  }
  if {[regexp {^u_parent\.(u_)?stage([0-9])_} $inst -> gate stage]} {
    set cycle [expr {$stage + 1}]
    return [expr {$cycle == 4 ? "4 lane input" : "$cycle parent"}]
  }

  # lanes
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.u_valid_gate} $inst -> lane]} {
    return "5-8 lane$lane valid"
  }
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.(u_stage9_gate|survive)} $inst -> lane]} {
    return "9 lane$lane survivors"
  }
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.(u_)?stage([0-9])_} $inst -> lane gate cycle]} {
    return "$cycle lane$lane"
  }
  return "outside the loop"
}

# paths
set found [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $found] == 0} {
  stop "no $check path found in $mode at $corner"
}
set paths {}
foreach path $found {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    stop "a $check path of $mode at $corner has slack $slack"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend paths [list $slack $start $end]
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]]

say "worst $check paths of $mode at $corner"
say "$input, $::env(SDC), [expr {$spef eq "" ? "estimated wiring" : $spef}]"
say ""
say [format "%8s  %-60s %-18s %-60s %-18s" "slack ps" start "loop cycle" end "loop cycle"]
foreach path $paths {
  lassign $path slack start end
  say [format "%8.1f  %-60s %-18s %-60s %-18s" $slack $start [loop_stage $start start] $end [loop_stage $end end]]
}
exit 0
