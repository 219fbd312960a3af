set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so their own delays get twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_apb}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival clk_apb]

# ray and descriptor streams, west
set west_inputs [get_ports -filter "direction == input" {ray_* desc_*}]
set west_outputs [get_ports -filter "direction == output" {ray_* desc_*}]
set_input_delay {*}$core_edge -max 364 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 364 $west_outputs
set_output_delay {*}$core_edge -min 0 $west_outputs

# pyramid fill, north
set north_inputs [get_ports -filter "direction == input" fill_*]
set north_outputs [get_ports -filter "direction == output" fill_*]
set_input_delay {*}$core_edge -max 500 $north_inputs
set_input_delay {*}$core_edge -min 0 $north_inputs
set_output_delay {*}$core_edge -max 500 $north_outputs
set_output_delay {*}$core_edge -min 0 $north_outputs

# candidates, east
set east_inputs [get_ports -filter "direction == input" cand_*]
set east_outputs [get_ports -filter "direction == output" cand_*]
set_input_delay {*}$core_edge -max 364 $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs
set_output_delay {*}$core_edge -max 364 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# apb, south
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
