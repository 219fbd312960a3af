source flow/settings.tcl

# timing corners
set sdc_shift constraints/shift.sdc
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_port_band {clk_core 45.45 clk_apb 500}
set clock_delay_cell BUFx2_ASAP7_75t_L

# repair
# Setup is repaired to zero before routing, and to its margin by the ECO stage on
# extracted wires.
set setup_margin 0

# A data cell takes a higher threshold voltage where its paths keep this much setup
# slack at ss on the placement's wire estimates. It lies above the ECO's setup margin,
# so that the paths that set the block's worst slack keep their cells.
set vt_swap_floor 50

# After the tree, hold is repaired to 6 ps above the SDC's uncertainty. At 95% of the
# data ends within 30 ps of the target, extraction of the routed block read hold no
# more than 5.8 ps below the placement estimate. The macro inputs read 6.1 ps below it
# at the median and up to 27 ps at 1%, through the via stacks to the macros' clock pins.
# Those, and the tail of the data ends, are left to the ECO stage, which repairs them
# on extracted wires: a margin that covered them would pad every end for a few.
set hold_margin 6

# Hold buffers are RVT, which give a path the same delay with fewer cells that leak less.
set hold_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# options of the layout tool's own hold repair, given by the make include
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]

# The ECO times the wires with the layout tool's extraction and timer. At the ends within
# 30 ps of the target, sign-off read hold at ff up to 6.3 ps below it at four lanes and
# 7.5 ps at two (macro inputs, make hold-band). Hold is repaired to 12 ps to keep about
# 5 ps at sign-off. That band holds only if the ECO reads the constraints after
# extraction, because the port delays count from the register then nearest the mean
# clock arrival. A register picked on the unextracted tree put the port inputs up to
# 9.9 ps ahead of sign-off. Sign-off read setup at least 2.9 ps above the ECO, and setup
# is repaired to 28 ps to keep the 30 ps that the block had at sign-off before.
set eco_hold_margin 12
set eco_setup_margin 28

# routing
set register_file_master fakeregfile_128x64
set register_file_pin_strip 0.047
set rcx_rules $platform_dir/rcx_patterns.rules
# Cut resistance in ohms for extraction. The platform's set_layer_rc gives the same
# values in kilohms, the timer's unit.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# The macros have one Liberty view, which serves both corners.
proc read_corners {} {
  global slow_libs fast_libs lib_dir sram_masters
  define_corners ss ff
  foreach lib $slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner ff $lib
  }
  foreach master $sram_masters {
    read_liberty -corner ff $lib_dir/$master.lib
  }
}

proc report_slack_figures {mode} {
  foreach {scene side} {ss max ss min ff min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    puts [format "%s %s %s wns %.1f tns %.1f" $mode [expr {$side eq "max" ? "setup" : "hold"}] $scene $wns $tns]
  }
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Midway between early and late rise arrival at a pin, in ps.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Insertion delay and skew over the registers and macro clock pins of a clock,
# and how far the registers that ports reach lie from the mean.
proc report_clock_sinks {clock band} {
  set port_cells {}
  foreach pin [concat [get_fanout -flat -endpoints_only -from [all_inputs -no_clocks]] \
      [get_fanin -flat -startpoints_only -to [all_outputs]]] {
    # a reset port is a start point too, and has no cell of its own
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set registers {}
  set port_registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    lappend registers $pin
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend port_registers $pin
    }
  }
  set macros {}
  foreach pin [macro_clock_pins] {
    if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
      lappend macros $pin
    }
  }

  foreach scene {ss ff} {
    set arrival {}
    foreach pin $registers {
      set time [clock_arrival $pin $scene]
      if {$time ne ""} {
        dict set arrival $pin $time
      }
    }
    if {[dict size $arrival] == 0} {
      puts "$clock $scene reaches no register"
      continue
    }
    set times [dict values $arrival]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set all_low $low
    set all_high $high
    foreach pin $macros {
      set time [clock_arrival $pin $scene]
      if {$time eq ""} {
        continue
      }
      puts [format "%s %s macro %s %.1f ps, %+.1f from the mean" $clock $scene [get_full_name $pin] $time [expr {$time - $mean}]]
      set all_low [expr {min($all_low, $time)}]
      set all_high [expr {max($all_high, $time)}]
    }
    puts [format "%s %s registers %d, insertion mean %.1f max %.1f ps, skew %.1f ps, with macros %.1f ps" \
      $clock $scene [llength $times] $mean $high [expr {$high - $low}] [expr {$all_high - $all_low}]]

    set worst 0.0
    set worst_pin none
    foreach pin $port_registers {
      if {[dict exists $arrival $pin] && abs([dict get $arrival $pin] - $mean) > $worst} {
        set worst [expr {abs([dict get $arrival $pin] - $mean)}]
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "%s %s port registers %d, farthest %.1f ps from the mean (%s), band %.1f ps" \
      $clock $scene [llength $port_registers] $worst $worst_pin $band]
  }
}

proc report_figures {mode} {
  global clock_port_band
  foreach {clock band} $clock_port_band {
    report_clock_sinks $clock $band
  }
  report_slack_figures $mode
}
