# Appended to a copy of constraints/func.sdc, this puts 150 ps of source latency
# ahead of the clk_core tree, which lifts the insertion delay at ss over its cap.
set_clock_latency -source 150 [get_clocks clk_core]
