source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design dsc_culler

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc find_macro {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  # Plain flops are counted at the size of their scan twins, which replace them before placement.
  if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  foreach pattern $west_units {
    if {[string match $pattern [$inst getName]]} {
      set west_area [expr {$west_area + $area}]
    }
  }
  foreach pattern $east_units {
    if {[string match $pattern [$inst getName]]} {
      set east_area [expr {$east_area + $area}]
    }
  }
}
if {$west_area == 0.0 || $east_area == 0.0} {
  error "no cells found for the west ($west_units) or east ($east_units) units"
}

# outline
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width [snap [expr {sqrt($core_area / $height_over_width)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
# the outline is frozen with the RTL, so the computed size only checks it
if {[info exists frozen_core_size]} {
  puts [format "computed core %.3f x %.3f um, frozen core %.3f x %.3f um" $core_width $core_height {*}$frozen_core_size]
  lassign $frozen_core_size core_width core_height
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# macros
set ray_buffer [find_macro fakeram7_64x256 *]
set pyramid0 [find_macro fakeram_256x128 *bank0*]
set pyramid1 [find_macro fakeram_256x128 *bank1*]
set work_queue [find_macro fakeregfile_128x64 *work*]
set leaf_queue [find_macro fakeregfile_128x64 *leaf*]

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# The west band holds ray and base setup at starting utilization beside the ray
# buffer, and the east band the sequencer and output stage beside the queues.
set ray_buffer_area [expr {[width_of $ray_buffer] * [height_of $ray_buffer]}]
set queue_area [expr {2 * [width_of $work_queue] * [height_of $work_queue]}]
set west_width [expr {max(($west_area / $start_utilization + $ray_buffer_area) / $core_height,
  [width_of $ray_buffer] + 2 * ($sram_pin_channel + $sram_halo))}]
set east_width [expr {max(($east_area / $start_utilization + $queue_area) / $core_height,
  [width_of $work_queue] + 2 * $sram_pin_channel)}]
puts [format "west band %.1f um, east band %.1f um" $west_width $east_width]

set pyramid0_x [snap [expr {$core_left + $west_width}] $site_width]
set pyramid1_x [snap [expr {$core_right - $east_width - [width_of $pyramid1]}] $site_width]

# Macros move in steps of the M4 pitch, which keeps their pins on M4 tracks, and stay inside the core.
set macro_step [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set macro_bottom [expr {ceil($core_bottom / $macro_step - 1e-9) * $macro_step}]
set pyramid_y [expr {floor(($core_top - [height_of $pyramid0]) / $macro_step + 1e-9) * $macro_step}]
set work_queue_y [expr {floor(($core_top - [height_of $work_queue]) / $macro_step + 1e-9) * $macro_step}]
set ray_buffer_x [snap [expr {$pyramid0_x - $sram_pin_channel - 2 * $sram_halo - [width_of $ray_buffer]}] $site_width]
set queue_x [expr {$core_right - [width_of $work_queue]}]
if {$pyramid1_x < $pyramid0_x + [width_of $pyramid0] + 2 * $sram_pin_channel} {
  error "no lane column between the pyramid banks"
}

place_macro -macro_name [$ray_buffer getName] -location [list $ray_buffer_x $macro_bottom] -orientation MY
place_macro -macro_name [$pyramid0 getName] -location [list $pyramid0_x $pyramid_y] -orientation MY
place_macro -macro_name [$pyramid1 getName] -location [list $pyramid1_x $pyramid_y] -orientation R0
place_macro -macro_name [$work_queue getName] -location [list $queue_x $work_queue_y] -orientation R0
place_macro -macro_name [$leaf_queue getName] -location [list $queue_x $macro_bottom] -orientation R0
foreach inst [list $ray_buffer $pyramid0 $pyramid1 $work_queue $leaf_queue] {
  $inst setPlacementStatus FIRM
}

# Soft blockages in front of each pin face, beyond the row-end taps, keep the
# global placer out and leave room for the escape wiring and for the hold buffers
# that every macro input will need.
foreach inst [list $ray_buffer $pyramid0 $pyramid1 $work_queue $leaf_queue] {
  set box [$inst getBBox]
  set far [expr {round($sram_pin_channel * $dbu)}]
  set near [expr {round(($sram_halo + $site_width) * $dbu) + [[$db findMaster $tap_master] getWidth]}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $near}]
    set x2 [expr {[$box xMax] + $far}]
  } else {
    set x1 [expr {[$box xMin] - $far}]
    set x2 [expr {[$box xMin] - $near}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# pins
suppress_message PPL 70

proc ports_named {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

proc on_track {layer_name position} {
  global block dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

proc spread_pins {names edge layers begin end} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($end - $begin) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set position [on_track $layer [expr {$begin + ($i + 0.5) * $step}]]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
  }
}

proc port_direction {names direction} {
  global block
  set selected {}
  foreach name $names {
    if {[[$block findBTerm $name] getIoType] eq $direction} {
      lappend selected $name
    }
  }
  return $selected
}

# Rays take the upper part of the west edge, near ray setup, and descriptors the rest.
spread_pins [concat [ports_named desc_*] [ports_named ray_*]] west $edge_pin_layers $core_bottom $core_top

set column_left [expr {$pyramid0_x + [width_of $pyramid0] + $sram_pin_channel}]
set column_right [expr {$pyramid1_x - $sram_pin_channel}]
spread_pins [ports_named fill_*] north $top_pin_layer $column_left $column_right

set gap_bottom [expr {$core_bottom + [height_of $leaf_queue] + $sram_halo}]
set gap_top [expr {$core_top - [height_of $work_queue] - $sram_halo}]
spread_pins [ports_named cand_*] east $edge_pin_layers $gap_bottom $gap_top

# The core clock enters at the middle of the south edge, with the APB port on
# either side of it under the lane column.
set middle [expr {$die_width / 2.0}]
set half_span [expr {min($middle - $pyramid0_x, $pyramid1_x + [width_of $pyramid1] - $middle)}]
place_pin -pin_name clk_core -layer $top_pin_layer -location [list [on_track $top_pin_layer $middle] 0] -force_to_die_boundary
set apb_ports [ports_named apb_*]
set south_west [concat [port_direction $apb_ports INPUT] scan_en scan_mode clk_apb rst_apb_n]
set south_east [concat rst_core_n [port_direction $apb_ports OUTPUT]]
spread_pins $south_west south $top_pin_layer [expr {$middle - $half_span}] [expr {$middle - 1.0}]
spread_pins $south_east south $top_pin_layer [expr {$middle + 1.0}] [expr {$middle + $half_span}]

# Chain i runs in the i-th slice of the core, so its ends sit under that slice.
set slice [expr {$core_width / $core_chains}]
for {set i 0} {$i < $core_chains} {incr i} {
  set center [expr {$core_left + ($i + 0.5) * $slice}]
  spread_pins [list "scan_in\[$i\]" "scan_out\[$i\]"] south $scan_pin_layer [expr {$center - 1.0}] [expr {$center + 1.0}]
}
spread_pins [list "scan_in\[$core_chains\]" "scan_out\[$core_chains\]"] south $scan_pin_layer \
  [expr {$middle + 2.0}] [expr {$middle + 4.0}]

write_db $::env(OUTPUT)
