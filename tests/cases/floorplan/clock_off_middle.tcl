set expect {^FAIL pin: clk_core is [0-9.]+ um from the middle of the south edge}
regexp {DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) } $placed -> die_width
regsub {(\n +- clk_core \+ NET[^;]*\+ (?:FIXED|PLACED) \() -?\d+ } $placed "\\1 [expr {$die_width / 5}] " placed
