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
# M5 land on no M6 strap of the other net. Every such gap holds a strap of each net,
# because the bumps feed the thin M9 at single points 50 um apart. At 1.7 um the two
# straps and the 1 um spacing that wide M8 and M9 need fill the 5.4 um pitch exactly.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 carries signals, so the mesh reaches M5 by via stacks alone. The cut pitches
# keep V5 to V7 and V8 at the spacing that the deck asks for. Eight rows keep the
# M6 landing of a stack under the deck's 640 nm limit and give V6 and V7 equal
# arrays, so that the M7 landing of V6 encloses each V7 cut by 11 nm at both ends.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core straps run on over the macros, whose obstructions end at M4, and
# reach their M4 supply pins here.
set plain_masters {}
foreach master $sram_masters {
  if {$master ni $dense_strap_masters} {
    lappend plain_masters $master
  }
}
define_pdn_grid -name sram -macro -cells $plain_masters -halo 0.5 -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# The register files draw about six times the power density of the other macros.
# Their own M5 straps, ten times as dense, replace the core straps over them and
# carry stacks of their own up to the mesh. At this pitch the current runs at most
# 0.27 um along the macros' thin M4 supply pins.
define_pdn_grid -name register_file -macro -cells $dense_strap_masters -halo 0.5 -grid_over_boundary
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
add_pdn_connect -grid register_file -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen -failed_via_report $::env(FLOW_DIR)/logs/pdn_failed_vias.txt
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT)
