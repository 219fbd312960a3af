set expect {^FAIL scan: chain 0 ends on the synchronizer first stage}
regexp {\nset sync_first_stage_pattern \{([^\}]+)\}} $settings -> pattern

# last flop of chain 0, through the port buffer when there is one
regexp {\n +- [^;]*\( PIN scan_out\[0\] \)[^;]*;} $placed net
if {[regexp {\( (\S+) Y \)} $net -> buffer]} {
  regexp "\\n +- \[^;\]*\\( [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $buffer] A \\)\[^;\]*;" $placed net
}
regexp {\( (\S+) QN \)} $net -> flop

set name [string map {* chain ? x} $pattern]
set placed [string map [list "- $flop " "- $name " "( $flop " "( $name "] $placed]
