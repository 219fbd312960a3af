source flow/settings.tcl

read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# group contents, row by row from the bottom
set spare_rows {
  {{flop_0 SDFHx1} {tielo_0 TIELOx1}}
  {{flop_1 SDFHx1} {tiehi_0 TIEHIx1}}
  {{nand2_0 NAND2xp33} {nand2_1 NAND2xp33} {nor2_0 NOR2xp33} {nor2_1 NOR2xp33} {inv_0 INVx1} {inv_1 INVx1}}
  {{buf_0 BUFx2} {delay_0 HB1xp67} {aoi22_0 AOI22xp33} {oai22_0 OAI22xp33} {xor2_0 XOR2xp5}}
}

# NOR2 and OAI22 inputs are tied high and all others low, so that each group
# offers both constants to a later change.
set high_kinds {nor2_0 nor2_1 oai22_0}

proc master_of {name} {
  global db
  set master [$db findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "no LVT master ${name}_ASAP7_75t_L"
  }
  return $master
}

set group_width 0
foreach row $spare_rows {
  set width 0
  foreach cell $row {
    incr width [[master_of [lindex $cell 1]] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set site_origin [lindex [$first_row getOrigin] 0]
set group_height [expr {[llength $spare_rows] * $row_height}]

# row segments by their bottom edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Keep-outs: every macro with its halo and the pin keep-outs in front of the macros'
# pin faces, which bound the standard-cell area, and the fixed taps.
set halo [expr {round($sram_halo * $dbu)}]
set blocked {}
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts [concat $blocked $fixed]

# A spare cell under an M5 strap would share its pin access with the rail vias of
# the strap, so each strap's width, widened by a site on both sides, is kept clear.
set strap_columns {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} {
        continue
      }
      lappend strap_columns [list [expr {[$box xMin] - $site_width}] [$box yMin] \
        [expr {[$box xMax] + $site_width}] [$box yMax]]
    }
  }
}
puts "keep-outs [llength $keepouts], strap columns [llength $strap_columns]"

proc overlaps {box others} {
  lassign $box x1 y1 x2 y2
  foreach other $others {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

proc near {boxes x y reach} {
  set found {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 > $x - $reach && $x1 < $x + $reach && $y2 > $y - $reach && $y1 < $y + $reach} {
      lappend found $box
    }
  }
  return $found
}

# orientations of the rows that hold a group at x, y, or nothing if one is missing
proc row_orients {x y} {
  global rows spare_rows row_height group_width
  set orients {}
  for {set i 0} {$i < [llength $spare_rows]} {incr i} {
    set bottom [expr {$y + $i * $row_height}]
    set orient ""
    if {[dict exists $rows $bottom]} {
      foreach segment [dict get $rows $bottom] {
        lassign $segment left right row_orient
        if {$x >= $left && $x + $group_width <= $right} {
          set orient $row_orient
        }
      }
    }
    if {$orient eq ""} {
      return {}
    }
    lappend orients $orient
  }
  return $orients
}

# The legal group place nearest to a centre, searched within reach, or nothing.
proc find_place {center_x center_y reach taken} {
  global keepouts strap_columns site_width site_origin row_height group_width group_height core
  set local [concat [near $keepouts $center_x $center_y [expr {$reach + $group_width}]] \
    [near $strap_columns $center_x $center_y [expr {$reach + $group_width}]] \
    [near $taken $center_x $center_y [expr {$reach + $group_width}]]]
  set x0 [expr {$center_x - $group_width / 2}]
  set y0 [expr {$center_y - $group_height / 2}]
  set row_base [$core yMin]
  set candidates {}
  set sites [expr {$reach / $site_width}]
  set row_steps [expr {$reach / $row_height}]
  set first_x [expr {$site_origin + round(($x0 - $site_origin) / double($site_width)) * $site_width}]
  set first_y [expr {$row_base + round(($y0 - $row_base) / double($row_height)) * $row_height}]
  for {set j -$row_steps} {$j <= $row_steps} {incr j} {
    set y [expr {$first_y + $j * $row_height}]
    for {set i -$sites} {$i <= $sites} {incr i} {
      set x [expr {$first_x + $i * $site_width}]
      set distance [expr {hypot($x - $x0, $y - $y0)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $x $y]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
    if {[overlaps $box $local]} {
      continue
    }
    set orients [row_orients $x $y]
    if {[llength $orients]} {
      return [list $x $y $orients]
    }
  }
  return {}
}

set clock_nets [dict create]
foreach clock {clk_core clk_apb} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

# Every cell of a group is fixed (FIRM), and all but the flops are kept from repair. The
# flops stay open to the tree builder, which stops on a flop it may not touch, and
# the tree stage protects them once the tree is built. SE and SI are left to the
# scan stitch.
proc make_group {name x y orients flop_clocks} {
  global block spare_rows high_kinds clock_nets row_height
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set row_y $y
  foreach row $spare_rows orient $orients {
    set cell_x $x
    foreach cell $row {
      lassign $cell kind master_name
      set master [master_of $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      switch -glob $kind {
        tielo_* { [$inst findITerm L] connect $low }
        tiehi_* { [$inst findITerm H] connect $high }
        flop_* {
          [$inst findITerm D] connect $low
          set clock [lindex $flop_clocks [string range $kind end end]]
          [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        }
        default {
          set tie [expr {$kind in $high_kinds ? $high : $low}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie
            }
          }
        }
      }
      if {![string match flop_* $kind]} {
        $inst setDoNotTouch 1
      }
    }
    incr row_y $row_height
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# Groups keep this far apart, so that the APB cluster does not crowd a grid group.
set spare_spacing [expr {round(2.0 * $dbu)}]
set groups 0
set taken {}

proc place_group {center_x center_y reach flop_clocks} {
  global groups taken group_width group_height spare_spacing
  set found [find_place $center_x $center_y $reach $taken]
  if {![llength $found]} {
    return 0
  }
  lassign $found x y orients
  set name [format "spare_g%02d" $groups]
  make_group $name $x $y $orients $flop_clocks
  lappend taken [list [expr {$x - $spare_spacing}] [expr {$y - $spare_spacing}] \
    [expr {$x + $group_width + $spare_spacing}] [expr {$y + $group_height + $spare_spacing}]]
  puts [format "%s at (%.2f, %.2f) um" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr groups
  return 1
}

proc is_free {x y} {
  global rows blocked row_height core
  set bottom [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
  if {![dict exists $rows $bottom]} {
    return 0
  }
  set in_row 0
  foreach segment [dict get $rows $bottom] {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
      set in_row 1
    }
  }
  return [expr {$in_row && ![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $blocked]}]
}

# Regular grid: the core is cut into squares of about spare_pitch on a side, and a
# group goes to the middle of the standard-cell area of each square, or as near it
# as the taps and straps allow. Squares that macros and keep-outs leave with less
# than spare_area_floor of standard-cell area get none, so that no group is pushed
# into a sliver beside a macro.
set spare_pitch 22.0
set spare_area_floor 0.2
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {max(1, int([$core dx] / $pitch))}]
set grid_rows [expr {max(1, int([$core dy] / $pitch))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($grid_rows)}]
set reach [expr {round(min($step_x, $step_y) / 2)}]
set sample [expr {round(0.5 * $dbu)}]
set skipped 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set left [expr {round([$core xMin] + $i * $step_x)}]
    set bottom [expr {round([$core yMin] + $j * $step_y)}]
    set samples 0
    set free 0
    set sum_x 0.0
    set sum_y 0.0
    for {set y [expr {$bottom + $sample / 2}]} {$y < $bottom + $step_y} {incr y $sample} {
      for {set x [expr {$left + $sample / 2}]} {$x < $left + $step_x} {incr x $sample} {
        incr samples
        if {[is_free $x $y]} {
          incr free
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
    }
    if {$free < $spare_area_floor * $samples
        || ![place_group [expr {round($sum_x / $free)}] [expr {round($sum_y / $free)}] $reach {clk_core clk_core}]} {
      incr skipped
    }
  }
}
set grid_groups $groups
puts [format "grid %d x %d at %.2f x %.2f um: %d groups, %d squares without one" \
  $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $grid_groups $skipped]

# Revision 2 lands in the APB block and its counters, so a denser cluster covers the
# middle 80% of their placed cells in each direction, with one flop of each group on
# clk_apb and one on clk_core.
set apb_columns 3
set apb_rows 2
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $xs] == 0} {
  error "no placed cells under u_apb"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low_index [expr {[llength $xs] / 10}]
set high_index [expr {[llength $xs] - 1 - $low_index}]
lassign [list [lindex $xs $low_index] [lindex $ys $low_index] [lindex $xs $high_index] [lindex $ys $high_index]] \
  apb_x1 apb_y1 apb_x2 apb_y2
puts [format "APB cells %d, middle 80%% within (%.1f, %.1f) to (%.1f, %.1f) um" [llength $xs] \
  [expr {$apb_x1 / double($dbu)}] [expr {$apb_y1 / double($dbu)}] [expr {$apb_x2 / double($dbu)}] [expr {$apb_y2 / double($dbu)}]]
set apb_step_x [expr {($apb_x2 - $apb_x1) / double($apb_columns)}]
set apb_step_y [expr {($apb_y2 - $apb_y1) / double($apb_rows)}]
set apb_reach [expr {round(max($apb_step_x, $apb_step_y, $group_width + $group_height))}]
for {set j 0} {$j < $apb_rows} {incr j} {
  for {set i 0} {$i < $apb_columns} {incr i} {
    set x [expr {round($apb_x1 + ($i + 0.5) * $apb_step_x)}]
    set y [expr {round($apb_y1 + ($j + 0.5) * $apb_step_y)}]
    if {![place_group $x $y $apb_reach {clk_apb clk_core}]} {
      error [format "no place for an APB spare group near (%.1f, %.1f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}

set cluster_groups [expr {$groups - $grid_groups}]

# Gaps: the grid leaves the rows beside the macros, and the pin keep-outs where hold
# buffers land, farther from a group than the grid's half diagonal. Each row is
# sampled every 0.5 um along its middle, where the cell centres lie, and while a
# point lies beyond spare_reach, the farthest one gets a group at the nearest place
# outside the keep-outs. No cell centre is then more than 0.25 um farther out than
# the points.
set spare_reach 17.5
set reach_limit [expr {round($spare_reach * $dbu)}]
set point_step [expr {round(0.5 * $dbu)}]
set points {}
foreach bottom [dict keys $rows] {
  set y [expr {$bottom + $row_height / 2}]
  foreach segment [dict get $rows $bottom] {
    lassign $segment left right
    for {set x [expr {$left + $point_step / 2}]} {$x < $right} {incr x $point_step} {
      lappend points [list $x $y]
    }
  }
}

proc group_center {box} {
  lassign $box x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

set distances {}
foreach point $points {
  lassign $point x y
  set nearest Inf
  foreach box $taken {
    lassign [group_center $box] gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  lappend distances $nearest
}
set unplaced {}
while 1 {
  set farthest -1
  set index 0
  foreach distance $distances {
    if {$distance > $reach_limit && ($farthest < 0 || $distance > [lindex $distances $farthest])
        && ![dict exists $unplaced $index]} {
      set farthest $index
    }
    incr index
  }
  if {$farthest < 0} {
    break
  }
  lassign [lindex $points $farthest] x y
  if {![place_group $x $y $reach_limit {clk_core clk_core}]} {
    dict set unplaced $farthest 1
    continue
  }
  lassign [group_center [lindex $taken end]] gx gy
  set updated {}
  foreach point $points distance $distances {
    lappend updated [expr {min($distance, hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy))}]
  }
  set distances $updated
}
set gap_groups [expr {$groups - $grid_groups - $cluster_groups}]
set largest [expr {[tcl::mathfunc::max {*}$distances] / double($dbu)}]
puts [format "gaps: %d groups, %d row points without a place within %.1f um, farthest row point %.2f um from a group" \
  $gap_groups [dict size $unplaced] $spare_reach $largest]

global_connect
puts [format "spare groups %d (%d on the grid, %d at the APB block, %d in gaps), %d cells" \
  $groups $grid_groups $cluster_groups $gap_groups [expr {$groups * ([llength [join $spare_rows]])}]]

write_db $::env(OUTPUT)
