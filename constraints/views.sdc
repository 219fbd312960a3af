create_clock -name clk_core -period 909 -waveform {0 454.5} [get_ports clk_core]
create_clock -name clk_apb -period 10000 -waveform {0 5000} [get_ports clk_apb]

# The two clocks come from unrelated sources, as in func.sdc.
set_clock_groups -asynchronous -allow_paths -group clk_core -group clk_apb

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_in*]

# A parent's cell derate reaches a view's clock-to-output arcs but not its setup and hold
# checks, so the views carry the derates of common.sdc, which the writer puts into the
# checks alone. They carry no driving cell, load or uncertainty, because the parent
# applies its own at the block's pins.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
