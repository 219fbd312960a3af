source flow/route_settings.tcl

# Hold slack at every timing endpoint of a stage's database, under one kind of
# parasitics, for both modes. scripts/hold_estimate_compare.tcl sets two such lists
# side by side.
if {[file extension $::env(INPUT)] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
  }
  read_def $::env(INPUT)
} else {
  read_db $::env(INPUT)
}
read_corners
read_timing
set ::clock_tree_built 1
set parasitics $::env(PARASITICS)
switch $parasitics {
  placement {
    set_wire_rc -clock -layer $clock_wire_layer
    set estimate {estimate_parasitics -placement}
  }
  global {
    set_wire_rc -clock -layer $clock_wire_layer
    global_route
    set estimate {estimate_parasitics -global_routing}
  }
  extracted {
    foreach {layer ohms} $via_resistance {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set spef [file rootname $::env(OUTPUT)].spef
    write_spef $spef
    read_spef $spef
    set estimate {}
  }
  spef {
    read_spef $::env(SPEF)
    set estimate {}
  }
  default {
    error "PARASITICS must be placement, global, extracted or spef"
  }
}

proc endpoint_class {pin} {
  global sram_masters
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] name] in $sram_masters} {
    return macro
  }
  set name [get_property $pin lib_pin_name]
  if {$name eq "SI"} {
    return scan_in
  }
  if {$name eq "SE"} {
    return scan_enable
  }
  if {[string match ICG* [get_property $cell ref_name]]} {
    return clock_gate
  }
  return data
}

set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "min"}]
set output [open $::env(OUTPUT) w]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
foreach mode $modes {
  set sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
  if {$mode ne "func"} {
    set_mode $mode
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$estimate ne ""} {
    {*}$estimate
  }
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    puts $output [format "%s %s %s %.2f" $mode [endpoint_class $pin] [get_full_name $pin] $slack]
    incr count
  }
  puts "$mode $parasitics endpoints $count"
}
close $output
