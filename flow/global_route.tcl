source flow/route_settings.tcl

read_db $::env(INPUT_DB)
read_corners
read_timing
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# global_route stops with an error on any overflow left after its congestion rounds
file mkdir $::env(FLOW_DIR)/reports
global_route -verbose -congestion_report_file $::env(FLOW_DIR)/reports/congestion.rpt
report_wire_length -summary -global_route
estimate_parasitics -global_routing
report_figures func

# The tree stage left the hold margin, so hold is repaired here only where an end
# misses, which keeps the hold buffers few.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold $macro_hold_uncertainty [macro_clock_pins]
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin
}
unset_clock_uncertainty -hold [macro_clock_pins]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_figures func

set_mode shift
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_clock_uncertainty -hold $macro_hold_uncertainty [macro_clock_pins]
if {[sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
unset_clock_uncertainty -hold [macro_clock_pins]
global_connect
check_placement
report_figures shift

write_db $::env(OUTPUT)
