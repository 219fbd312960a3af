if {[llength $argv] ni {1 3}} {
  puts stderr "usage: tclsh scripts/bump_points.tcl DEF ?OFFSET_X OFFSET_Y?"
  exit 1
}
lassign $argv def_file offset_x offset_y
foreach offset {offset_x offset_y} {
  if {[set $offset] eq ""} {
    set $offset 0.0
  }
  if {![string is double -strict [set $offset]]} {
    puts stderr "$offset must be a number in um, not '[set $offset]'"
    exit 1
  }
}
set bump_pitch 50.0
set nets {VDD VSS}

# M9 and M8 supply straps
set units ""
set die {}
set net ""
set inside 0
set columns [dict create]
set rows [dict create]
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
    continue
  }
  if {[string match "SPECIALNETS *" $line]} {
    set inside 1
    continue
  }
  if {[string match "END SPECIALNETS*" $line]} {
    break
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\s*- (\S+)} $line -> net]} {
    continue
  }
  if {$net ni $nets} {
    continue
  }
  if {![regexp {(M[89]) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $line -> layer x1 y1 x2 y2]} {
    continue
  }
  if {$layer eq "M9" && ($x2 eq "*" || $x2 == $x1)} {
    dict lappend columns $net $x1
  }
  if {$layer eq "M8" && ($y2 eq "*" || $y2 == $y1)} {
    dict lappend rows $net $y1
  }
}
close $def

if {$units eq "" || [llength $die] != 4} {
  puts stderr "no units or die area in $def_file"
  exit 1
}
foreach name $nets {
  if {![dict exists $columns $name] || ![dict exists $rows $name]} {
    puts stderr "no M9 or M8 straps of $name in $def_file"
    exit 1
  }
}

proc lattice {origin low high pitch} {
  set first [expr {$origin - floor(($origin - $low) / $pitch) * $pitch}]
  set values {}
  for {set value $first} {$value <= $high} {set value [expr {$value + $pitch}]} {
    lappend values $value
  }
  return $values
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# Each rail has its bumps on a square lattice, with the VSS lattice offset by half a
# pitch both ways. At no offset the two lattices lie symmetric about the centre of the
# die. The offset moves both together, as a parent's bump map places them.
lassign [lmap value $die {expr {double($value) / $units}}] die_left die_bottom die_right die_top
set center_x [expr {($die_left + $die_right) / 2.0 + $offset_x}]
set center_y [expr {($die_bottom + $die_top) / 2.0 + $offset_y}]
set quarter [expr {$bump_pitch / 4.0}]
set origins [dict create \
  VDD [list [expr {$center_x - $quarter}] [expr {$center_y - $quarter}]] \
  VSS [list [expr {$center_x + $quarter}] [expr {$center_y + $quarter}]]]

# A bump feeds the nearest crossing of its net's M9 and M8 straps, which its pad covers.
foreach name $nets {
  lassign [dict get $origins $name] origin_x origin_y
  set points {}
  foreach y [lattice $origin_y $die_bottom $die_top $bump_pitch] {
    foreach x [lattice $origin_x $die_left $die_right $bump_pitch] {
      set strap_x [nearest [dict get $columns $name] [expr {$x * $units}]]
      set strap_y [nearest [dict get $rows $name] [expr {$y * $units}]]
      lappend points [format {["M9", %.3f, %.3f]} [expr {$strap_x / double($units)}] [expr {$strap_y / double($units)}]]
    }
  }
  puts "sources.$name = \["
  puts "  [join $points ",\n  "],"
  puts "\]"
}
