create_clock -name clk_core -period 909 -waveform {0 454.5} [get_ports clk_core]
create_clock -name clk_apb -period 10000 -waveform {0 5000} [get_ports clk_apb]

# The two clocks come from unrelated sources. Their paths meet only at the
# synchronizers and held words of the register file, which are bounded below.
set_clock_groups -asynchronous -allow_paths -group clk_core -group clk_apb

# functional mode: chains and reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# scan_en is held low, so the chains carry nothing in this mode and their ports
# have no budget here. The inputs reach only scan-enable muxes that select D, so
# they are held like scan_en; one core period bounds the outputs as it does the resets.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay 909 -ignore_clock_latency -to [get_ports scan_out*]

# A request, acknowledge or reset copy passes two flops of the other clock before
# anything reads it, and the words beside it are held until then, so one core
# period bounds every crossing. Hold has no meaning between unrelated clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Reset assertion is asynchronous and its release synchronized, so the raw pins
# need only reach their synchronizers within one cycle of the faster clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]

# ray_ready, desc_ready, fill_ready and cand_valid fall with rst_core_n through
# gates alone, so the reset gets the budget of a register that drives these ports.
set_max_delay 909 -from [get_ports rst_core_n] -to [get_ports {ray_ready desc_ready fill_ready cand_valid}]

# apb_pready falls with rst_apb_n through the clear of its synchronizer, so that
# reset gets the budget of a register that drives the port.
set_max_delay 10000 -from [get_ports rst_apb_n] -to [get_ports apb_pready]
