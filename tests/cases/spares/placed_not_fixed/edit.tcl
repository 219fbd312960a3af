lassign $argv input output
set channel [open $input]
set def [read $channel]
close $channel

# a spare flop left free to move
if {![regsub {(\n +- spare_g\d+_flop_1 \S+ \+ )FIXED } $def {\1PLACED } def]} {
  error "no fixed spare flop in $input"
}

set channel [open $output w]
puts -nonewline $channel $def
close $channel
