source flow/route_settings.tcl

set insertion_limit 350.0
set skew_limit 80.0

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

say "clk_core insertion delay and skew at $corner"
say "$input, $::env(SDC), [expr {$spef eq "" ? "estimated wiring" : $spef}]"
say ""

# Ideal clocks would give every sink the same zero latency, so a database whose
# clock port still drives anything but buffers is refused before any figure is taken.
set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set unbuffered {}
foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    lappend unbuffered $pin
  }
}
if {[llength $unbuffered] > 0} {
  stop "clk_core is not built into a tree: its port drives [llength $unbuffered] clock pins directly,\
such as [get_full_name [lindex $unbuffered 0]]"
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
if {![[lindex [get_clocks clk_core] 0] is_propagated]} {
  stop "clk_core is not propagated"
}

# sinks
set registers {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend registers $pin
  }
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock] && "clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend macro_pins $pin
      set clocked 1
    }
  }
  if {!$clocked} {
    stop "macro [$inst getName] has no clock pin that clk_core reaches"
  }
}
set sinks [concat $registers $macro_pins]
if {[llength $sinks] == 0} {
  stop "clk_core reaches no register or macro clock pin"
}

# A SPEF of another layout leaves nets bare, which would pass on wires of no
# delay, so the port and every net into a sink must be annotated.
if {$spef ne ""} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [lrange [split $text \n] 1 end] {
    dict set bare [string trim $line] 1
  }
  set drivers [lmap pin [get_pins -of_objects [get_nets -of_objects $sinks] -filter "direction == output"] {get_full_name $pin}]
  set unannotated {}
  foreach name [concat clk_core $drivers] {
    if {[dict exists $bare $name]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    stop "$spef leaves [llength $unannotated] clock nets bare, such as the one from [lindex $unannotated 0]"
  }
}

# The latency is taken midway between the early and late arrival, which is the
# figure without the OCV derates, so the derates don't show up as skew.
set latencies {}
set missing {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    lappend missing $pin
    continue
  }
  lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
if {[llength $missing] > 0} {
  stop "[llength $missing] sinks have no clk_core arrival, such as [get_full_name [lindex $missing 0]]"
}

set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] minimum earliest
lassign [lindex $latencies end] maximum latest
set sum 0.0
foreach entry $latencies {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $latencies]}]
set skew [expr {$maximum - $minimum}]

say [format "%-16s %10s %10s" "" ps limit]
say [format "%-16s %10.1f" "insertion min" $minimum]
say [format "%-16s %10.1f" "insertion mean" $mean]
say [format "%-16s %10.1f %10.1f" "insertion max" $maximum $insertion_limit]
say [format "%-16s %10.1f %10.1f" skew $skew $skew_limit]
say [format "%-16s %10d" sinks [llength $latencies]]
say ""
say "sinks: [llength $registers] register clock pins, [llength $macro_pins] macro clock pins"
say [format "earliest %.1f ps at %s" $minimum $earliest]
say [format "latest %.1f ps at %s" $maximum $latest]
say ""

set failed 0
if {$maximum > $insertion_limit} {
  say [format "FAIL insertion delay %.1f ps is over %.1f ps at %s" $maximum $insertion_limit $corner]
  set failed 1
}
if {$skew > $skew_limit} {
  say [format "FAIL skew %.1f ps is over %.1f ps at %s" $skew $skew_limit $corner]
  set failed 1
}
if {$failed} {
  exit 1
}
say [format "PASS clk_core at %s: insertion %.1f ps and skew %.1f ps within %.0f and %.0f ps" \
  $corner $maximum $skew $insertion_limit $skew_limit]
exit 0
