source flow/route_settings.tcl

# Hold slack at ff of every end of one mode, as the ECO stage reads it, with the class
# of the end and the start of its worst path. scripts/hold_band.py sets the list beside
# sign-off's.
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "MODE is $mode, not func or shift"
}
read_db $::env(INPUT_DB)
read_corners
set ::clock_tree_built 1
set sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]

# The register that the port delays count from is picked when the constraints are read,
# so CONSTRAINTS must follow flow/eco.tcl, which reads them before or after extraction.
set order [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "before_wires"}]
if {$order ni {before_wires after_wires}} {
  error "CONSTRAINTS is $order, not before_wires or after_wires"
}
if {$order eq "before_wires"} {
  read_timing $sdc
  set_propagated_clock [all_clocks]
}

# extraction as in flow/eco.tcl
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set spef [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef $spef
if {$order eq "after_wires"} {
  read_timing $sdc
  set_propagated_clock [all_clocks]
}

proc is_macro {pin} {
  global sram_masters
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters}]
}

proc end_class {start end} {
  set start_port [expr {[get_ports -quiet [get_full_name $start]] ne ""}]
  if {[get_ports -quiet [get_full_name $end]] ne ""} {
    return register_to_port
  }
  set cell [get_cells -of_objects $end]
  if {[string match ICG* [get_property $cell ref_name]]} {
    return clock_gate_enable
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return scan_shift
  }
  if {[is_macro $end]} {
    return register_to_macro
  }
  if {[is_macro $start]} {
    return macro_to_register
  }
  if {$start_port} {
    return port_to_register
  }
  return register_to_register
}

set output [open $::env(OUTPUT) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -scenes [sta::find_scene ff] \
    -group_path_count 100000000 -endpoint_path_count 1] {
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set slack [get_property $path_end slack]
  if {$slack eq "" || abs($slack) > 1e6} {
    continue
  }
  puts $output [format "%s %s %s %s %.3f" $mode [end_class $start $end] \
    [string map {\\ {}} [get_full_name $end]] [string map {\\ {}} [get_full_name $start]] $slack]
  incr count
}
close $output
puts "$mode ends $count"
