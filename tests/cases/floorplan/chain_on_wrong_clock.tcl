set expect {^FAIL scan: \S+ on chain 7 is clocked from 'clk_core', expected clk_apb}
regexp {\n +- scan_in\[7\] \( PIN scan_in\[7\] \) \( (\S+) SI \)} $placed -> flop
set placed [string map [list " ( $flop CLK )" ""] $placed]
regsub {(\n +- \S+ \( PIN clk_core \))} $placed "\\1 ( $flop CLK )" placed
