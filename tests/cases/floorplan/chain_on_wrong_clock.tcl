set expect {^FAIL scan: \S+ on chain 7 is clocked from 'clk_core', expected clk_apb}

# first flop of chain 7, through the port buffer when there is one
regexp {\n +- scan_in\[7\] \( PIN scan_in\[7\] \) \( (\S+) (\S+) \)} $placed -> first pin
if {$pin eq "A"} {
  regexp "\\( [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $first] Y \\) \\( (\\S+) SI \\)" $placed -> flop
} else {
  set flop $first
}

set placed [string map [list " ( $flop CLK )" ""] $placed]
regsub {(\n +- \S+ \( PIN clk_core \))} $placed "\\1 ( $flop CLK )" placed
