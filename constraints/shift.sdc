create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_apb -period 10000 -waveform {0 5000} [get_ports clk_apb]

# shift mode: chains and reset bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Both resets stay released while the chains shift, since scan_mode hands them to every register.
set_case_analysis 1 [get_ports {rst_core_n rst_apb_n}]

source [file join [file dirname [info script]] common.sdc]

# scan, south
set scan_inputs [get_ports -filter "direction == input" scan_*]
set scan_outputs [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$apb_edge -max 5000 $scan_inputs
set_input_delay {*}$apb_edge -min 0 $scan_inputs
set_output_delay {*}$apb_edge -max 5000 $scan_outputs
set_output_delay {*}$apb_edge -min 0 $scan_outputs
