create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_apb -period 10000 -waveform {0 5000} [get_ports clk_apb]

# shift mode, as in shift.sdc: chains and reset bypass on, resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports {rst_core_n rst_apb_n}]

# the derates of views.sdc, for the same reason
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
