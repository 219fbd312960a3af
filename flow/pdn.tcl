source flow/settings.tcl

read_db $::env(INPUT_DB)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core and macros: rails, straps and the top mesh that forms the supply pins
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# The mesh straps lie between two pairs of M6 straps, so that the stacked vias from
# M5 land on no M6 strap of the other net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 carries signals, so the mesh reaches M5 by via stacks alone. The cut pitches
# keep V5 to V7 and V8 at the spacing that the deck asks for.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core straps run on over the macros, whose obstructions end at M4, and
# reach their M4 supply pins here.
define_pdn_grid -name sram -macro -cells $sram_masters -halo 0.5 -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -failed_via_report $::env(FLOW_DIR)/logs/pdn_failed_vias.txt
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT)
