source flow/route_settings.tcl
source scripts/view_slacks.tcl

read_db $::env(INPUT)
set corner $::env(CORNER)
switch $corner {
  ss {
    set libs $slow_libs
  }
  ff {
    set libs $fast_libs
    foreach master $sram_masters {
      lappend libs $lib_dir/$master.lib
    }
  }
  default {
    error "CORNER is $corner, not ss or ff"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_spef $::env(SPEF)
read_sdc $::env(PARENT_SDC)

# the block's own extra derate on its typical-only SRAM views, as in common.sdc
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

report_port_slacks $::env(REPORT) $::env(MODE)
