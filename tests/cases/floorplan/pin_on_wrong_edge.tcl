set expect {^FAIL pin: cand_valid is on the west of the die, expected east}
regexp {\n +- cand_valid \+ NET[^;]*\+ LAYER \w+ \( -(\d+) } $placed -> half_width
regsub {(\n +- cand_valid \+ NET[^;]*\+ (?:FIXED|PLACED) \() -?\d+ } $placed "\\1 $half_width " placed
