create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_apb -period 10000 -waveform {0 5000} [get_ports clk_apb]

# shift mode, as in shift.sdc: reset bypass on, resets released
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports {rst_core_n rst_apb_n}]

# scan_en is left free. Held at 1, it made the model writer read the flops' data
# checks and clock-to-output arcs 9 to 32 ps more pessimistic than the timer reads them
# in the flat block with scan_en at 1 (the hold of cand_ready, the setup of the west
# outputs); holding at 0 the scan-enable pins of only the seven flops that cand_ready
# reaches removed that difference. Free, the view times the scan and the functional
# captures both, as the flat block does with scan_en at 1, and it carries scan_en's
# own setup and hold, which the parent needs where scan_en changes.

# the derates of views.sdc, for the same reason
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
