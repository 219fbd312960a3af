set top dsc_culler
set lanes $::env(LANES)
set out $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, LVT first so that flops and clock buffers are LVT
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Plain flops are kept to LVT DFFHQNx1-3, whose scan twin SDFHx1-3 replaces them after the floorplan.
set_dont_use {
  DFFHQx4_* DFFLQ* *DFF*_SL SDF* DHL* DLL* ICG*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}

set_tie_cells -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter LANES=$lanes -ignore_assertions {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# An always-enabled gate would be swept, and the RTL's gates must reach layout.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_delay max -group_path_count 20 > $out/paths.txt

# cell counts
set total 0
set flops 0
set slvt 0
set gates 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr total
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
  }
  if {[string match ICG* $master]} {
    incr gates
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $total}]
set counts [open $out/cell_counts.txt w]
puts $counts [format "lanes %d" $lanes]
puts $counts [format "cells %d" $total]
puts $counts [format "flops %d" $flops]
puts $counts [format "clock_gates %d" $gates]
puts $counts [format "slvt_cells %d" $slvt]
puts $counts [format "slvt_percent %.1f" $slvt_share]
puts $counts [format "cell_area_um2 %.1f" $cell_area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
close $counts

# The specification allows SLVT on at most 32% of the cells.
if {$slvt_share > 32.0} {
  puts stderr [format "SLVT on %.1f%% of cells, over the 32%% limit" $slvt_share]
  exit 1
}
