set violations 0

proc fail {kind message} {
  global violations
  incr violations
  if {$violations <= 40} {
    puts "FAIL $kind: $message"
  }
}

proc finish {} {
  global violations
  if {$violations > 0} {
    puts "spare distance check failed with $violations violations"
    exit 1
  }
}

# inputs
foreach name {INPUT FLOW_SETTINGS BOUND} {
  if {![info exists ::env($name)]} {
    fail input "$name is not set"
  }
}
finish
if {![file readable $::env(INPUT)]} {
  fail input "$::env(INPUT) cannot be read"
}
set bound $::env(BOUND)
if {![string is double -strict $bound] || $bound <= 0} {
  fail input "BOUND is '$bound', not a distance in um"
}
finish

source $::env(FLOW_SETTINGS)
if {[file extension $::env(INPUT)] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
  }
  read_def $::env(INPUT)
} else {
  read_db $::env(INPUT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the masters that each kind of spare cell must have
set spare_masters {
  flop_0 SDFHx1 flop_1 SDFHx1 tielo_0 TIELOx1 tiehi_0 TIEHIx1
  nand2_0 NAND2xp33 nand2_1 NAND2xp33 nor2_0 NOR2xp33 nor2_1 NOR2xp33 inv_0 INVx1 inv_1 INVx1
  buf_0 BUFx2 delay_0 HB1xp67 aoi22_0 AOI22xp33 oai22_0 OAI22xp33 xor2_0 XOR2xp5
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_buffer {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# the clock port behind a clock pin, through the tree's buffers, inverters and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [is_buffer $inst]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# spare cells by group, and the logic cells around them
set groups [dict create]
set kinds [dict create]
set clocks [dict create]
set logic {}
set all_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr all_cells
  if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+_[0-9]+)$} $name -> group kind]} {
    if {[string match spare_* $name]} {
      fail name "$name does not follow spare_gNN_KIND_N"
    } else {
      lappend logic [center $inst]
    }
    continue
  }
  if {![dict exists $spare_masters $kind]} {
    fail kind "$name is of no spare kind"
    continue
  }
  set expected [dict get $spare_masters $kind]_ASAP7_75t_L
  if {[$master getName] ne $expected} {
    fail master "$name is a [$master getName], expected $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail placement "$name is [$inst getPlacementStatus], not fixed"
  }
  dict set groups $group $kind [center $inst]
  regsub {_[0-9]+$} $kind {} kind_name
  dict incr kinds "$kind_name [$master getName]"
  if {[string match flop_* $kind]} {
    set clock_pin [$inst findITerm CLK]
    set clock [expr {[$clock_pin getNet] eq "NULL" ? "" : [clock_port [$clock_pin getNet]]}]
    if {$clock ni {clk_core clk_apb}} {
      fail clock "$name is clocked from '$clock', not clk_core or clk_apb"
    }
    dict incr clocks $clock
  }
}
if {[dict size $groups] == 0} {
  fail groups "no spare groups (spare_gNN_*) in $::env(INPUT)"
}
if {![dict exists $clocks clk_apb]} {
  fail clock "no spare flop on clk_apb"
}
if {[llength $logic] == 0} {
  fail input "no logic cells in $::env(INPUT)"
}

# each group complete, and its centre
set centers {}
dict for {group members} $groups {
  foreach kind [dict keys $spare_masters] {
    if {![dict exists $members $kind]} {
      fail group "$group has no $kind"
    }
  }
  set x 0.0
  set y 0.0
  foreach point [dict values $members] {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [dict size $members]
  lappend centers [list $group [expr {$x / $count}] [expr {$y / $count}]]
}
finish

# distance from every logic cell to its nearest group, in a straight line
set largest 0.0
set farthest {}
set total 0.0
foreach point $logic {
  lassign $point x y
  set nearest Inf
  foreach entry $centers {
    lassign $entry group gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  set total [expr {$total + $nearest}]
  if {$nearest > $largest} {
    set largest $nearest
    set farthest [list $x $y $nearest_group]
  }
}
set largest_um [expr {$largest / $dbu}]
lassign $farthest far_x far_y far_group

set spare_cells [expr {$all_cells - [llength $logic]}]
puts [format "spare groups %d, spare cells %d of %d cells (%.2f%%)" [dict size $groups] $spare_cells $all_cells \
  [expr {100.0 * $spare_cells / $all_cells}]]
foreach entry [lsort [dict keys $kinds]] {
  puts [format "  %-8s %-22s %d" {*}$entry [dict get $kinds $entry]]
}
dict for {clock count} $clocks {
  puts "  flops on $clock $count"
}
puts [format "distance from %d logic cells to the nearest group: mean %.2f um, largest %.2f um at (%.1f, %.1f) um, nearest group %s, bound %.2f um" \
  [llength $logic] [expr {$total / [llength $logic] / $dbu}] $largest_um [expr {$far_x / $dbu}] [expr {$far_y / $dbu}] \
  $far_group $bound]
if {$largest_um > $bound} {
  fail distance [format "a logic cell at (%.1f, %.1f) um is %.2f um from the nearest group, over the bound of %.2f um" \
    [expr {$far_x / $dbu}] [expr {$far_y / $dbu}] $largest_um $bound]
}
finish
puts "spare distance check passed"
exit 0
