if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/bump_points.tcl DEF"
  exit 1
}
set def_file [lindex $argv 0]
set bump_pitch 50.0
set layer M9
set nets {VDD VSS}

# supply straps of the top layer
set units ""
set die {}
set net ""
set inside 0
set straps [dict create]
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
  if {$net in $nets && [regexp "$layer (\\d+) \\+ SHAPE STRIPE \\( (-?\\d+) (-?\\d+) \\) \\( (\\S+) (\\S+) \\)" \
      $line -> width x1 y1 x2 y2]} {
    if {$x2 eq "*" || $x2 == $x1} {
      dict lappend straps $net [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}] $width]
    }
  }
}
close $def

if {$units eq "" || [llength $die] != 4} {
  puts stderr "no units or die area in $def_file"
  exit 1
}
foreach name $nets {
  if {![dict exists $straps $name]} {
    puts stderr "no vertical $layer straps of $name in $def_file"
    exit 1
  }
}

# Each rail has bumps on a square lattice, and the VSS lattice is offset by half a pitch
# in both directions. The two lattices are placed so that the block sees them symmetric
# about its centre.
lassign [lmap value $die {expr {double($value) / $units}}] die_left die_bottom die_right die_top
set center_x [expr {($die_left + $die_right) / 2.0}]
set center_y [expr {($die_bottom + $die_top) / 2.0}]
set quarter [expr {$bump_pitch / 4.0}]
set origins [dict create \
  VDD [list [expr {$center_x - $quarter}] [expr {$center_y - $quarter}]] \
  VSS [list [expr {$center_x + $quarter}] [expr {$center_y + $quarter}]]]

proc lattice {origin low high pitch} {
  set first [expr {$origin - floor(($origin - $low) / $pitch) * $pitch}]
  set values {}
  for {set value $first} {$value <= $high} {set value [expr {$value + $pitch}]} {
    lappend values $value
  }
  return $values
}

# each bump lands on the nearest strap of its net
foreach name $nets {
  lassign [dict get $origins $name] origin_x origin_y
  set points {}
  foreach y [lattice $origin_y $die_bottom $die_top $bump_pitch] {
    foreach x [lattice $origin_x $die_left $die_right $bump_pitch] {
      set best ""
      foreach strap [dict get $straps $name] {
        lassign $strap strap_x low high width
        set distance [expr {abs($strap_x / double($units) - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $strap_x $low $high $width]
        }
      }
      lassign $best distance strap_x low high width
      set margin [expr {$width / 2.0}]
      set strap_y [expr {min(max($y * $units, $low + $margin), $high - $margin) / double($units)}]
      lappend points [format {["%s", %.3f, %.3f]} $layer [expr {$strap_x / double($units)}] $strap_y]
    }
  }
  puts "sources.$name = \["
  puts "  [join $points ",\n  "],"
  puts "\]"
}
