lassign $argv input output
set channel [open $input]
set def [read $channel]
close $channel

# a spare NAND2 resized, as repair would do to a cell it may touch
if {![regsub {(\n +- spare_g\d+_nand2_0 )NAND2xp33_ASAP7_75t_L } $def {\1NAND2xp5_ASAP7_75t_L } def]} {
  error "no spare NAND2 in $input"
}

set channel [open $output w]
puts -nonewline $channel $def
close $channel
