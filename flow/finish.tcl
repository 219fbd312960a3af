source flow/route_settings.tcl

read_db $::env(INPUT_DB)
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

set output [file rootname $::env(OUTPUT)]
write_db $output.odb
write_def $output.def
write_verilog -remove_cells $fill_cells $output.v

# cells and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, slvt %.1f%%, cell area %.1f um2, utilization %.1f%%" $cells \
  [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
