source flow/settings.tcl

read_db $::env(INPUT_DB)

detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set output [file rootname $::env(OUTPUT)]
write_db $output.odb
write_def $output.def
write_verilog $output.v
