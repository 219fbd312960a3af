source flow/route_settings.tcl

read_db $::env(INPUT_DB)
read_corners
read_timing
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Hold is repaired again on the extracted wires, to a margin that leaves room for
# the parent's flat timing, which can read a block's hold a few picoseconds worse.
remove_fillers
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set extract_args [list -ext_model_file $rcx_rules -exact]
repair_routed_timing -hold_margin $eco_hold_margin -extract_args $extract_args -route_args $route_args -skip_design
report_slack_figures func

set_mode shift
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin $eco_hold_margin -extract_args $extract_args -route_args $route_args -skip_design
report_slack_figures shift

filler_placement $fill_cells
global_connect
check_placement

write_db $::env(OUTPUT)
