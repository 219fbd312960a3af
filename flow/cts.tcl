source flow/route_settings.tcl

read_db $::env(INPUT_DB)
read_corners
read_timing
set_wire_rc -clock -layer $clock_wire_layer

# bounds on skew and slew are the router's own options, given by the make include
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
set ::clock_tree_built 1
estimate_parasitics -placement

# The tree builder stops on a flop it may not touch, so the spare flops are kept from
# repair only now, like the rest of their groups since they were placed.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The clocks are aligned at their ports in shift mode, so the register file's tree
# is delayed at its root until its mean arrival meets the core tree's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm clk_apb] getBBox]
set delay_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]]
set gap [expr {[mean_clock_arrival clk_core ss] - [mean_clock_arrival clk_apb ss]}]
set step $gap
while {$gap > $step / 2} {
  insert_buffer -net clk_apb -buffer_cell $clock_delay_cell -location $delay_location \
    -buffer_name clk_apb_delay -net_name clk_apb_delay
  estimate_parasitics -placement
  set step [expr {$gap - ([mean_clock_arrival clk_core ss] - [mean_clock_arrival clk_apb ss])}]
  set gap [expr {$gap - $step}]
}
puts [format "clk_apb trails clk_core by %.1f ps at ss" $gap]

# port budgets now count from the tree's mean arrival
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_figures func

repair_timing -setup -setup_margin $setup_margin

# Threshold voltage by slack comes ahead of hold repair, so that the slower data
# paths at ff need fewer hold buffers.
source flow/vt_swap.tcl
swap_vt_by_slack $vt_swap_floor {estimate_parasitics -placement}
estimate_parasitics -placement
report_figures func

unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_buffers
detailed_placement
estimate_parasitics -placement
report_figures func

# crossings and chains between the clocks are timed in shift mode only
set_mode shift
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_buffers
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
report_figures shift

write_db $::env(OUTPUT)
