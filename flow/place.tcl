source flow/settings.tcl

read_db $::env(INPUT_DB)
read_libraries
read_timing

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
buffer_ports

# scan_en is held by case analysis in func, yet it reaches every flop and clock
# gate, so its tree is built here too.
repair_design -case_ports
global_connect

write_db $::env(OUTPUT)
