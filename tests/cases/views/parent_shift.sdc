create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode, resets released
set_case_analysis 1 [get_ports {scan_en scan_mode}]
set_case_analysis 1 [get_ports {rst_core_n rst_apb_n}]

# a parent's derate
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# The chains shift on clk_apb at the parent, as in shift.sdc. Budgets count from the clock
# edge at the block's pins, so that the view and the flat block see the same constraint.
set scan_inputs [get_ports -filter "direction == input" scan_in*]
set scan_outputs [get_ports -filter "direction == output" scan_out*]
set_input_delay -clock clk_apb -max 5000 $scan_inputs
set_input_delay -clock clk_apb -min 0 $scan_inputs
set_output_delay -clock clk_apb -max 5000 $scan_outputs
set_output_delay -clock clk_apb -min 0 $scan_outputs

# functional ports, with the budgets of func mode
set west_inputs [get_ports -filter "direction == input" {ray_* desc_*}]
set west_outputs [get_ports -filter "direction == output" {ray_* desc_*}]
set_input_delay -clock clk_core -max 364 $west_inputs
set_input_delay -clock clk_core -min 0 $west_inputs
set_output_delay -clock clk_core -max 364 $west_outputs
set_output_delay -clock clk_core -min 0 $west_outputs

set north_inputs [get_ports -filter "direction == input" fill_*]
set north_outputs [get_ports -filter "direction == output" fill_*]
set_input_delay -clock clk_core -max 500 $north_inputs
set_input_delay -clock clk_core -min 0 $north_inputs
set_output_delay -clock clk_core -max 500 $north_outputs
set_output_delay -clock clk_core -min 0 $north_outputs

set east_inputs [get_ports -filter "direction == input" cand_*]
set east_outputs [get_ports -filter "direction == output" cand_*]
set_input_delay -clock clk_core -max 364 $east_inputs
set_input_delay -clock clk_core -min 0 $east_inputs
set_output_delay -clock clk_core -max 364 $east_outputs
set_output_delay -clock clk_core -min 0 $east_outputs

set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay -clock clk_apb -max 5000 $apb_inputs
set_input_delay -clock clk_apb -min 0 $apb_inputs
set_output_delay -clock clk_apb -max 5000 $apb_outputs
set_output_delay -clock clk_apb -min 0 $apb_outputs
