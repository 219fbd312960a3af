set violations 0
set reported [dict create]

proc fail {kind message} {
  global violations reported
  incr violations
  dict incr reported $kind
  if {[dict get $reported $kind] <= 20} {
    puts "FAIL $kind: $message"
  }
}

proc finish {} {
  global violations reported
  dict for {kind count} $reported {
    if {$count > 20} {
      puts "FAIL $kind: [expr {$count - 20}] more not listed"
    }
  }
  if {$violations > 0} {
    puts "floorplan check failed with $violations violations"
    exit 1
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# inputs
foreach name {PLACED_DEF START_DEF FLOW_SETTINGS} {
  if {![info exists ::env($name)]} {
    fail input "$name is not set"
  } elseif {![file readable $::env($name)]} {
    fail input "$name $::env($name) cannot be read"
  }
}
finish

# flow settings
set settings [interp create]
if {[catch {$settings eval [list source $::env(FLOW_SETTINGS)]} message]} {
  fail settings "$::env(FLOW_SETTINGS) does not load: $message"
  finish
}

proc setting {name} {
  global settings
  if {![$settings eval [list info exists $name]]} {
    fail settings "$name is not set"
    return ""
  }
  return [$settings eval [list set $name]]
}

proc number_setting {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    fail settings "$name is '$value', not a number"
    return ""
  }
  return $value
}

proc top_metal {name} {
  set value [setting $name]
  if {![regexp {^M([0-9]+)-M([0-9]+)$} $value -> low high]} {
    fail settings "$name is '$value', not a range such as M2-M7"
    return ""
  }
  return $high
}

set start_utilization [number_setting start_utilization]
if {$start_utilization ne "" && abs($start_utilization - 0.54) > 1e-6} {
  fail settings "start_utilization is $start_utilization, the specification asks for 0.54"
}
set height_over_width [number_setting height_over_width]
if {$height_over_width ne "" && abs($height_over_width - 0.5) > 1e-6} {
  fail settings "height_over_width is $height_over_width, the specification asks for 0.5"
}
set halo [number_setting sram_halo]
if {$halo ne "" && $halo <= 0} {
  fail settings "sram_halo is $halo"
}
set top_signal_metal [top_metal signal_layers]
if {$top_signal_metal ne "" && $top_signal_metal != 7} {
  fail settings "signal_layers ends on M$top_signal_metal, the specification's top signal layer is M7"
}
set top_clock_metal [top_metal clock_layers]
if {$top_clock_metal ne "" && $top_clock_metal > 7} {
  fail settings "clock_layers ends on M$top_clock_metal, above M7"
}
set core_chains [number_setting core_chains]
if {$core_chains ne "" && $core_chains != 7} {
  fail settings "core_chains is $core_chains, the specification has 7 chains on clk_core"
}
set sync_pattern [setting sync_first_stage_pattern]
if {[string trim $sync_pattern] eq ""} {
  fail settings "sync_first_stage_pattern is empty"
}
set tech_lef [setting tech_lef]
set cell_lefs [setting cell_lefs]
set lef_dir [setting lef_dir]
set sram_masters [setting sram_masters]
finish

# placed design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect / 2.0 - 1.0) > 0.01} {
  fail outline [format "core %.3f x %.3f um has width:height %.4f, not 2:1 within 1%%" $core_width $core_height $aspect]
}

# Starting utilization is measured after the scan swap, whose flops keep their size
# through placement, and before placement adds buffers. Taps and endcaps are not counted.
set start_db [odb::dbDatabase_create]
odb::read_lef $start_db $tech_lef
foreach lef $cell_lefs {
  odb::read_lef $start_db $lef
}
foreach master $sram_masters {
  odb::read_lef $start_db $lef_dir/$master.lef
}
set start_chip [odb::read_def [$start_db getTech] $::env(START_DEF)]
if {$start_chip eq "NULL"} {
  fail utilization "$::env(START_DEF) does not load"
  finish
}
set start_block [$start_chip getBlock]
set start_core [$start_block getCoreArea]
if {[$start_core xMin] != [$core xMin] || [$start_core yMin] != [$core yMin]
    || [$start_core xMax] != [$core xMax] || [$start_core yMax] != [$core yMax]} {
  fail utilization "the core differs between $::env(START_DEF) and $::env(PLACED_DEF)"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {![string match ENDCAP* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    fail utilization "[$inst getName] is a [$master getName] of type $type"
  }
}
set start_core_area [expr {[microns [$start_core dx]] * [microns [$start_core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $start_core_area}]
if {$cell_area == 0.0 || abs($utilization - 54.0) > 1.0} {
  fail utilization [format "starting utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), not 54%% within 1 point" \
    $utilization $cell_area $macro_area $start_core_area]
}

# macros
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros [$master getName] $inst
  }
}
foreach {master count} {fakeram7_64x256 1 fakeram_256x128 2 fakeregfile_128x64 2} {
  if {![dict exists $macros $master] || [llength [dict get $macros $master]] != $count} {
    fail macro "expected $count $master"
    dict set macros $master {}
  }
}
dict for {master insts} $macros {
  if {$master ni {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}} {
    fail macro "unexpected macro [[lindex $insts 0] getName] ($master)"
  }
}
finish

set ray_buffer [lindex [dict get $macros fakeram7_64x256] 0]
set bank0 ""
set bank1 ""
foreach inst [dict get $macros fakeram_256x128] {
  if {[string match *bank0* [$inst getName]]} {
    set bank0 $inst
  } elseif {[string match *bank1* [$inst getName]]} {
    set bank1 $inst
  }
}
if {$bank0 eq "" || $bank1 eq ""} {
  fail macro "the pyramid macros are not named *bank0* and *bank1*"
  finish
}
set queues [dict get $macros fakeregfile_128x64]

foreach {inst orientation} [list $ray_buffer MY $bank0 MY $bank1 R0 [lindex $queues 0] R0 [lindex $queues 1] R0] {
  if {[$inst getOrient] ne $orientation} {
    fail macro "[$inst getName] is in [$inst getOrient], expected $orientation"
  }
  if {![$inst isPlaced]} {
    fail macro "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "[$inst getName] reaches outside the core"
  }
}

# The floorplan snaps macros to the M4 pitch, so flush means a gap of less than one pitch.
set flush [[$tech findLayer M4] getPitch]

proc gap {inst side} {
  global core
  set box [$inst getBBox]
  switch $side {
    north { return [expr {[$core yMax] - [$box yMax]}] }
    south { return [expr {[$box yMin] - [$core yMin]}] }
    east { return [expr {[$core xMax] - [$box xMax]}] }
    west { return [expr {[$box xMin] - [$core xMin]}] }
  }
}

foreach {inst side} [list $bank0 north $bank1 north $ray_buffer south [lindex $queues 0] east [lindex $queues 1] east] {
  set distance [gap $inst $side]
  if {$distance < 0 || $distance >= $flush} {
    fail macro [format "[$inst getName] is %.3f um from the %s core edge, not flush" [microns $distance] $side]
  }
}
if {[[$bank0 getBBox] xMax] >= [[$bank1 getBBox] xMin]} {
  fail macro "[$bank0 getName] is not west of [$bank1 getName]"
}
if {[[$ray_buffer getBBox] xMax] > [[$bank0 getBBox] xMin]} {
  fail macro "[$ray_buffer getName] is not in the west band, west of [$bank0 getName]"
}
if {[gap $ray_buffer west] < round($halo * $dbu)} {
  fail macro "[$ray_buffer getName] is not set back from the west edge"
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set north_queues 0
foreach inst $queues {
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 > $core_middle} {
    incr north_queues
  }
}
if {$north_queues != 1} {
  fail macro "$north_queues of the two fakeregfile_128x64 are in the north half of the core, expected one"
}

# keep-outs
set halo_dbu [expr {round($halo * $dbu)}]
set keepouts {}
foreach inst [list $ray_buffer $bank0 $bank1 {*}$queues] {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      fail keepout [format "[$inst getName] at (%.3f, %.3f) is within %.3f um of $macro" \
        [microns [$box xMin]] [microns [$box yMin]] $halo]
    }
  }
}

# pins
set top_level [[$tech findLayer M7] getRoutingLevel]
set sides {ray_ west desc_ west fill_ north cand_ east apb_ south scan_ south clk_ south rst_ south}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {prefix side} $sides {
    if {[string match $prefix* $name]} {
      set wanted $side
    }
  }
  if {$wanted eq ""} {
    fail pin "$name belongs to no port group"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail pin "$name is not placed"
    continue
  }
  incr pins
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
      set side ""
      foreach {edge distance} $distances {
        if {$distance == 0} {
          set side $edge
        }
      }
      if {$side ne $wanted} {
        fail pin "$name is on the [expr {$side eq "" ? "inside" : $side}] of the die, expected $wanted"
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail layer "pin $name is on [$layer getName], above M7"
      }
      if {$name eq "clk_core"} {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
        set clock_offset [microns $offset]
        if {$offset > 0.1 * [$die dx]} {
          fail pin [format "clk_core is %.3f um from the middle of the south edge, more than 10%% of its length" [microns $offset]]
        }
      }
    }
  }
}
if {![info exists clock_offset]} {
  fail pin "clk_core has no pin"
}

# routing layers
set decoder [odb::dbWireDecoder]
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail layer "special wire of [$net getName] on [$layer getName], above M7"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail layer "wire of [$net getName] on [$layer getName], above M7"
        break
      }
    }
  }
}

# scan chains
proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc is_scan_flop {master} {
  foreach pin {SI SE CLK} {
    if {[$master findMTerm $pin] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Follow a clock pin's net back through buffers, inverters and clock gates to a port.
proc clock_port {net} {
  global clock_of
  set name [$net getName]
  if {[info exists clock_of($name)]} {
    return $clock_of($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$port eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" && [is_buffer [$inst getMaster]]} {
      set input [input_of $inst]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set port [clock_port [$input getNet]]
    }
  }
  set clock_of($name) $port
  return $port
}

# The next link of a chain is the scan input or scan output reached from these nets,
# through any buffers and inverters in between.
proc chain_sinks {nets} {
  set sinks {}
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[is_buffer $master]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $sinks
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    dict set scan_flops [$inst getName] ""
  }
}
if {[dict size $scan_flops] == 0} {
  fail scan "no scan flops in the design"
}
set sync_first_stages 0
foreach inst [$block getInsts] {
  if {[string match $sync_pattern [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    incr sync_first_stages
  }
}
if {$sync_first_stages == 0} {
  fail scan "sync_first_stage_pattern '$sync_pattern' matches no flop, so chain ends cannot be checked"
}

set chain_count [expr {$core_chains + 1}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain < $core_chains ? "clk_core" : "clk_apb"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail scan "scan_in\[$chain\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set nets [list [$scan_in getNet]]
  set length 0
  set last ""
  while 1 {
    set sinks [chain_sinks $nets]
    if {[llength $sinks] != 1} {
      set from [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
      fail scan "chain $chain has [llength $sinks] next links after $from"
      break
    }
    lassign [lindex $sinks 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail scan "chain $chain ends on $target"
      }
      break
    }
    set name [$target getName]
    if {[dict get $scan_flops $name] ne ""} {
      fail scan "$name is on chain [dict get $scan_flops $name] and again on chain $chain"
      break
    }
    dict set scan_flops $name $chain
    incr length
    set flop_clock [clock_port [[$target findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      fail scan "$name on chain $chain is clocked from '$flop_clock', expected $clock"
    }
    set last $target
    set nets [output_nets $target]
  }
  if {$length == 0} {
    fail scan "chain $chain is empty"
  } elseif {[string match $sync_pattern [$last getName]]} {
    fail scan "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  lappend lengths $length
}
dict for {name chain} $scan_flops {
  if {$chain eq ""} {
    fail scan "$name is on no chain"
  }
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  fail scan "clk_core chain lengths $core_lengths differ by more than 10%"
}
for {set chain $chain_count} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  fail scan "scan_in\[$chain\] has no chain in the settings"
}

finish

# summary
puts "floorplan check passed"
puts [format "  core %.3f x %.3f um, width:height %.4f" $core_width $core_height $aspect]
puts [format "  starting utilization %.2f%% in %s" $utilization $::env(START_DEF)]
puts [format "  macros %s MY, %s MY, %s R0, %s and %s R0, keep-out %.3f um around each, %d cells clear" \
  [$ray_buffer getName] [$bank0 getName] [$bank1 getName] [[lindex $queues 0] getName] [[lindex $queues 1] getName] $halo $cells]
puts [format "  %d signal pins on their edges, clk_core %.3f um from the middle of the south edge" $pins $clock_offset]
puts "  no signal pin or wire above M7 ($wired nets wired)"
puts "  chain lengths $lengths, [dict size $scan_flops] scan flops"
exit 0
