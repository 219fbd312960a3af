# Appended to a copy of constraints/func.sdc, this redefines clk_core at 500 ps,
# which leaves the worst stall paths at ss short of their setup time.
create_clock -name clk_core -period 500 -waveform {0 250} [get_ports clk_core]
