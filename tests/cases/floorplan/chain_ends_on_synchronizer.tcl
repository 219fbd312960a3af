set expect {^FAIL scan: chain 0 ends on the synchronizer first stage}
regexp {\nset sync_first_stage_pattern \{([^\}]+)\}} $settings -> pattern
regexp {\n +- [^;]*\( PIN scan_out\[0\] \)[^;]*;} $placed net
regexp {\( (\S+) QN \)} $net -> flop
set name [string map {* chain ? x} $pattern]
set placed [string map [list "- $flop " "- $name " "( $flop " "( $name "] $placed]
