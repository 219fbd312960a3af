source flow/route_settings.tcl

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
foreach name {INPUT SDC CORNER LANES} {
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
set lanes $::env(LANES)
if {![string is integer -strict $lanes] || $lanes < 1} {
  stop "LANES is $lanes"
}
set corner $::env(CORNER)
switch $corner {
  ss {
    set libs $slow_libs
  }
  ff {
    set libs $fast_libs
    foreach master $sram_masters {
      lappend libs $lib_dir/$master.lib
    }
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
set block [ord::get_db_block]

# Behind a tree the gates' clock pins come early, which takes time from every
# stall path, so the clocks are propagated whenever the port drives only buffers.
set port_net [$block findBTerm clk_core]
set tree_built 1
foreach pin [get_pins -of_objects [get_nets [[$port_net getNet] getName]] -filter "direction == input"] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    set tree_built 0
    break
  }
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

say "stall-to-enable paths at $corner"
say "$input, $::env(SDC), [expr {$tree_built ? "propagated clocks" : "ideal clocks"}],\
 [expr {$spef eq "" ? "estimated wiring" : $spef}]"
say ""

# stall registers
set clone_names {u_sequencer.stall u_sequencer.admission_stall}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend clone_names "g_lane\[$lane\].u_lane.stall"
}
set clones {}
set failures {}
foreach name $clone_names {
  set found {}
  foreach cell [get_cells -quiet $name*] {
    set cell_name [get_full_name $cell]
    if {$cell_name eq $name || [string first "$name\$" $cell_name] == 0} {
      lappend found $cell_name
    }
  }
  if {[llength $found] != 1} {
    lappend failures "stall register $name found [llength $found] times"
    continue
  }
  lappend clones [lindex $found 0]
}

# frozen stages and their clock gates
set stage_gates {
  issue u_sequencer.u_issue_gate
  fetch u_sequencer.u_work_fetch.u_gate
  read u_sequencer.u_read_gate
}
for {set k 2} {$k <= 9} {incr k} {
  lappend stage_gates tag$k "u_sequencer.g_tag\[$k\].u_stage.u_gate"
}
lappend stage_gates parent.valid u_parent.u_valid_gate
foreach k {1 2 3} {
  lappend stage_gates parent.stage$k u_parent.u_stage${k}_gate
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend stage_gates lane$lane.valid "g_lane\[$lane\].u_lane.u_valid_gate"
  foreach k {5 6 7 8 9} {
    lappend stage_gates lane$lane.stage$k "g_lane\[$lane\].u_lane.u_stage${k}_gate"
  }
}
lappend stage_gates count u_sequencer.u_count_gate result u_sequencer.u_result_gate

# the macro clock gates, whose enables are the macro pins that a stage drives
lappend stage_gates issue u_fill.u_bank0.u_clock_gate issue u_fill.u_bank1.u_clock_gate \
  fetch u_sequencer.u_work_queue.u_read_gate result u_sequencer.u_work_queue.u_write_gate \
  result u_sequencer.u_leaf_queue.u_write_gate

# Every gate enable is searched, so that a stall path into a unit that must keep
# running shows up too.
set endpoints {}
set stage_of {}
foreach pin [get_pins */ENA] {
  set pin_name [get_full_name $pin]
  set stage ""
  foreach {name gate} $stage_gates {
    if {[string first "$gate." $pin_name] == 0} {
      set stage $name
    }
  }
  lappend endpoints $pin
  dict set stage_of $pin_name $stage
}
foreach {name gate} $stage_gates {
  if {$name ni [dict values $stage_of]} {
    lappend failures "stage $name has no clock gate under $gate"
  }
}

# The macro pins that the stall switches: the repeated read of each bank and of
# the work queue, and the queue writes. A write address comes from a register of
# the result stage, so it needs no stall path of its own.
set macro_ends {
  issue u_fill.u_bank0.u_ram ce_in 1
  issue u_fill.u_bank0.u_ram addr_in 1
  issue u_fill.u_bank1.u_ram ce_in 1
  issue u_fill.u_bank1.u_ram addr_in 1
  fetch u_sequencer.u_work_queue.u_ram ren_in 1
  fetch u_sequencer.u_work_queue.u_ram raddr_in 1
  result u_sequencer.u_work_queue.u_ram wen_in 1
  result u_sequencer.u_work_queue.u_ram waddr_in 0
  result u_sequencer.u_leaf_queue.u_ram wen_in 1
  result u_sequencer.u_leaf_queue.u_ram waddr_in 0
}
foreach {stage macro port required} $macro_ends {
  set pins [get_pins -quiet $macro/$port*]
  if {[llength $pins] == 0} {
    lappend failures "$macro/$port is not in the design"
    continue
  }
  foreach pin $pins {
    lappend endpoints $pin
    dict set stage_of [get_full_name $pin] $stage
  }
}

# paths
set paths {}
foreach clone $clones {
  set found [find_timing_paths -from [get_cells $clone] -to $endpoints -path_delay max \
    -group_path_count [llength $endpoints] -endpoint_path_count 1]
  if {[llength $found] == 0} {
    lappend failures "stall register $clone reaches no gate enable or macro pin"
  }
  foreach path $found {
    set end [get_full_name [get_property $path endpoint]]
    lappend paths [list $clone $end [dict get $stage_of $end] [get_property $path slack]]
  }
}
set paths [lsort -real -index 3 $paths]

# A SPEF of another layout leaves nets bare, which would pass on wires of no
# delay, so the nets out of the stall registers and into every end reached must be annotated.
if {$spef ne ""} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [lrange [split $text \n] 1 end] {
    dict set bare [string trim $line] 1
  }
  set drivers {}
  foreach end [lsort -unique [lmap path $paths {lindex $path 1}]] {
    lappend drivers {*}[get_pins -of_objects [get_nets -of_objects [get_pins $end]] -filter "direction == output"]
  }
  foreach clone $clones {
    lappend drivers {*}[get_pins -of_objects [get_cells $clone] -filter "direction == output"]
  }
  set unannotated {}
  foreach pin $drivers {
    if {[dict exists $bare [get_full_name $pin]]} {
      lappend unannotated [get_full_name $pin]
    }
  }
  if {[llength $unannotated] > 0} {
    stop "$spef leaves [llength $unannotated] nets of stall paths bare, such as the one from [lindex $unannotated 0]"
  }
}

say [format "%-36s %-52s %-14s %8s" start end stage "slack ps"]
foreach path $paths {
  lassign $path clone end stage slack
  say [format "%-36s %-52s %-14s %8.1f" $clone $end [expr {$stage eq "" ? "running" : $stage}] $slack]
}
say ""

# stages
say [format "%-14s %6s %6s %10s" stage gates macros "worst ps"]
foreach stage [dict keys $stage_gates] {
  set gate_paths 0
  set macro_paths 0
  set worst ""
  foreach path $paths {
    lassign $path clone end path_stage slack
    if {$path_stage ne $stage} {
      continue
    }
    if {[string match */ENA $end]} {
      incr gate_paths
    } else {
      incr macro_paths
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$gate_paths == 0} {
    lappend failures "stage $stage has no stall path to its clock gate"
  }
  say [format "%-14s %6d %6d %10s" $stage $gate_paths $macro_paths \
    [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
}
say ""

# checks
foreach {stage macro port required} $macro_ends {
  set reached 0
  foreach path $paths {
    if {[string first "$macro/$port" [lindex $path 1]] == 0} {
      set reached 1
    }
  }
  if {$reached} {
    continue
  }
  if {$required} {
    lappend failures "no stall path reaches $macro/$port"
  } else {
    say "no stall path reaches $macro/$port"
  }
}
foreach path $paths {
  lassign $path clone end stage slack
  if {$stage eq ""} {
    lappend failures "$clone reaches $end, whose unit keeps running through a stall"
  }
  if {$slack < 0} {
    lappend failures [format "%s to %s misses by %.1f ps" $clone $end [expr {-$slack}]]
  }
}

if {[llength $paths] > 0} {
  lassign [lindex $paths 0] clone end stage slack
  say [format "%d paths from %d stall registers, worst slack %.1f ps (%s to %s)" \
    [llength $paths] [llength $clones] $slack $clone $end]
} else {
  say "no stall path found"
}
foreach failure $failures {
  say "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
say "PASS every frozen stage at $corner has its stall paths, all with positive slack"
exit 0
