source flow/route_settings.tcl

read_db $::env(INPUT_DB)
read_corners
read_timing
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Decap cells carry M1 obstructions, so the rows are filled before the router runs.
filler_placement $fill_cells
global_connect
check_placement

# The register files' supply pins start 24 nm from their signal pins, so a via dropped on a
# signal pin breaks M4 spacing to them. A V4 blockage along the pin edge keeps the router
# to M4 wires that reach those pins from the side.
set block [ord::get_db_block]
set strip [expr {round($register_file_pin_strip * [$block getDbUnitsPerMicron])}]
set cut_layer [[ord::get_db_tech] findLayer V4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $register_file_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $cut_layer [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $cut_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  }
}

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $::env(FLOW_DIR)/reports/route_drc.rpt
file mkdir [file dirname $drc_report]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations $violations"
if {$violations > 0} {
  error "$violations violations left after detailed routing, listed in $drc_report"
}

write_db $::env(OUTPUT)
