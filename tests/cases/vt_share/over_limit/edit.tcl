lassign $argv input output
set channel [open $input]
set lines [split [read $channel] "\n"]
close $channel

# logic cells in the components, by threshold voltage
set component {^ +- \S+ (\w+)_ASAP7_75t_(L|R|SL) }
set physical {^(TAPCELL|FILLER|DECAP)}
set cells 0
set slvt 0
foreach line $lines {
  if {[regexp $component $line -> master vt] && ![regexp $physical $master]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
if {$cells == 0} {
  error "no logic cells in $input"
}

# LVT and RVT cells made SLVT until the share is just over 32%
set swaps [expr {int(ceil(0.325 * $cells)) - $slvt}]
if {$swaps <= 0} {
  error "$input already has $slvt SLVT cells of $cells"
}
set edited {}
foreach line $lines {
  if {$swaps > 0 && [regexp $component $line -> master vt] && $vt ne "SL" && ![regexp $physical $master]} {
    regsub {_ASAP7_75t_(L|R) } $line {_ASAP7_75t_SL } line
    incr swaps -1
  }
  lappend edited $line
}
if {$swaps > 0} {
  error "ran out of cells to swap in $input"
}

set channel [open $output w]
puts -nonewline $channel [join $edited "\n"]
close $channel
