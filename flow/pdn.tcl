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

# A block may add M5 pairs midway between the core pairs over the east
# east_band_m5_width um of the core. They carry stacks to M8 of their own, and
# the last one lies west of the last core pair, so that the M6 pairs, which end
# at their last M5 pair, keep clear of the east pins.
if {[info exists east_band_m5_width]} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set first [expr {0.3 + 2.7 + 5.4 * ceil(($core_right - $east_band_m5_width - $core_left - 3.0) / 5.4)}]
  set count [expr {int(floor(($core_right - $core_left - $first - 0.312 - 2.7) / 5.4)) + 1}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $first \
    -number_of_straps $count
}

pdngen -failed_via_report $::env(FLOW_DIR)/logs/pdn_failed_vias.txt

# East band M6. At the worst phase of the bump lattice the east register files lie
# 43 um east of the last bump column, and M8 alone carries that current. Over the
# east band, each M8 strap gets an M6 strap below it that encloses the M6 landings
# of its via stacks, and each M6 strap of the core pairs gets two copies with their
# vias: a twin 0.384 um further from the other net, and a strap in the 2.1 um
# between the two nets' landings, 0.3 um from its own net's. The straps end where
# the core pairs end, short of the east pins, and break around any other M6 shape
# of the grid that they would come closer to than 48 nm.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]
set band_left [expr {[$core xMax] - round($east_band_width * $dbu)}]
set band_left [expr {$band_left - $band_left % 32}]
set copy_shifts {VDD {384 3172} VSS {-384 2344}}

# A block may widen the middle straps with east_band_middle_width. Each grows toward
# the other net's middle strap, away from its own net's landings.
set middle_growth {VDD 0 VSS 0}
if {[info exists east_band_middle_width]} {
  set growth [expr {round($east_band_middle_width * $dbu) - 288}]
  set middle_growth [list VDD [expr {-$growth}] VSS $growth]
}

proc grid_m6_shapes {net} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        if {[regexp {^(VIA56|via5_6|via6_7)_} [[$box getBlockVia] getName]]} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# pieces of a strap from left to right between bottom and top that keep clear of
# every shape, each at least one strap pitch long
proc clear_pieces {left bottom right top shapes} {
  set pieces [list [list $left $right]]
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    if {$y2 <= $bottom - 48 || $y1 >= $top + 48} continue
    set cut_left [expr {$x1 - 96}]
    set cut_right [expr {$x2 + 96}]
    set kept {}
    foreach piece $pieces {
      lassign $piece from to
      if {$cut_right <= $from || $cut_left >= $to} {
        lappend kept $piece
        continue
      }
      if {$cut_left > $from} { lappend kept [list $from $cut_left] }
      if {$cut_right < $to} { lappend kept [list $cut_right $to] }
    }
    set pieces $kept
  }
  set result {}
  foreach piece $pieces {
    lassign $piece from to
    set from [expr {$from + (32 - $from % 32) % 32}]
    set to [expr {$to - $to % 32}]
    if {$to - $from >= 5400} { lappend result [list $from $to] }
  }
  return $result
}

# Over the SRAMs signals have M5 to M7 alone, so the strap between the landings
# keeps off them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set obstacles [concat [grid_m6_shapes [$block findNet VDD]] [grid_m6_shapes [$block findNet VSS]]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m8_centres {}
  set pair_straps {}
  set pair_vias {}
  set landings {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via_name [[$box getBlockVia] getName]
        if {[string match via5_6_120_288_* $via_name]} {
          lappend pair_vias $box
        } elseif {[regexp {^(VIA56|via6_7)_} $via_name]} {
          lappend landings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend m8_centres [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {$layer eq "M6" && [$box getDY] == 288 && [$box xMax] > $band_left} {
        lappend pair_straps $box
      }
    }
  }
  set band_right 0
  foreach box $pair_straps {
    set band_right [expr {max($band_right, [$box xMax])}]
  }

  # under the M8 straps, around the net's own landings
  set band_wire [odb::dbSWire_create $net ROUTED]
  set under_count 0
  foreach centre $m8_centres {
    set bottom [expr {$centre - 304}]
    set top [expr {$centre + 304}]
    set others {}
    foreach shape $obstacles {
      lassign $shape x1 y1 x2 y2
      if {$shape in $landings && $y1 >= $bottom && $y2 <= $top} continue
      lappend others $shape
    }
    foreach piece [clear_pieces $band_left $bottom $band_right $top $others] {
      lassign $piece left right
      odb::dbSBox_create $band_wire $m6 $left $bottom $right $top STRIPE
      lappend obstacles [list $left $bottom $right $top]
      incr under_count
    }
  }

  # copies of the pair straps
  set copy_count 0
  foreach shift [dict get $copy_shifts $net_name] {
    set keep_off $obstacles
    set growth 0
    if {$shift == [lindex [dict get $copy_shifts $net_name] end]} {
      set keep_off [concat $keep_off $macro_boxes]
      set growth [dict get $middle_growth $net_name]
    }
    foreach box $pair_straps {
      set bottom [expr {[$box yMin] + $shift + min($growth, 0)}]
      set top [expr {[$box yMax] + $shift + max($growth, 0)}]
      if {$bottom < [$core yMin] || $top > [$core yMax]} continue
      set pieces [clear_pieces [expr {max([$box xMin], $band_left)}] $bottom [$box xMax] $top $keep_off]
      foreach piece $pieces {
        lassign $piece left right
        odb::dbSBox_create $band_wire $m6 $left $bottom $right $top STRIPE
        lappend obstacles [list $left $bottom $right $top]
        incr copy_count
        foreach via $pair_vias {
          set x [expr {([$via xMin] + [$via xMax]) / 2}]
          set y [expr {([$via yMin] + [$via yMax]) / 2}]
          if {$x - 60 >= $left && $x + 60 <= $right && $y > [$box yMin] && $y < [$box yMax]} {
            odb::dbSBox_create $band_wire [$via getBlockVia] $x [expr {$y + $shift}] STRIPE
          }
        }
      }
    }
  }
  puts [format "east band %s: %d straps under M8, %d copies of pair straps, from x %.3f to %.3f um" \
    $net_name $under_count $copy_count [expr {$band_left / double($dbu)}] \
    [expr {$band_right / double($dbu)}]]
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT)
