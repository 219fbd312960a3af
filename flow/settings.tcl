set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set sdc_func constraints/func.sdc

# kit and macro views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach master $sram_masters {
  lappend slow_libs $lib_dir/$master.lib
}
# RVT cells come only from the threshold voltage swap (flow/vt_swap.tcl)
set dont_use_cells {DFFHQx4_* DFFLQ* *DFF*_SL SDF*_SL DHL* DLL* ICG* *x1p*_ASAP7_* *xp*_ASAP7_* *_ASAP7_75t_R}

# floorplan
set site asap7sc7p5t
set start_utilization 0.54
set height_over_width 0.5
set core_margin 1.08
set frozen_core_size {230.634 115.290}
set west_units {u_ray_setup* u_base_setup*}
set east_units {u_sequencer* u_output*}
set sram_pin_channel 6.48
set sram_halo 1.08
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20

# pins
set edge_pin_layers {M4 M6}
set top_pin_layer M5
set scan_pin_layer M7

# power grid
set dense_strap_masters {fakeregfile_128x64}
set east_band_width 81.0

# routing
set signal_layers M2-M7
set clock_layers M5-M7

# scan
set core_chains 7
set sync_first_stage_pattern {*.u_sync_*.first_stage*}

# placement
set place_density 0.62

proc read_libraries {} {
  global slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc read_timing {{sdc ""}} {
  global platform_dir sdc_func dont_use_cells signal_layers clock_layers
  read_sdc [expr {$sdc eq "" ? $sdc_func : $sdc}]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# a derivative's own settings
if {[info exists ::env(BLOCK_SETTINGS)]} {
  source $::env(BLOCK_SETTINGS)
}
