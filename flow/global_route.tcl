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
# misses, and only to zero, which keeps the hold buffers few. Each repair to a margin
# would lift every end under it again, and the ECO stage repairs on extracted wires.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 0 {*}$hold_repair_options
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_figures func

set_mode shift
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 0 {*}$hold_repair_options
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
global_connect
check_placement
report_figures shift

write_db $::env(OUTPUT)
