set expect {^FAIL macro: \S*bank0\S* is [0-9.]+ um from the north core edge}
regexp {UNITS DISTANCE MICRONS (\d+)} $placed -> dbu
regexp {\n +- \S*bank0\S* fakeram_256x128 \+ \w+ \( -?\d+ (-?\d+) \)} $placed -> y
regsub {(\n +- \S*bank0\S* fakeram_256x128 \+ \w+ \( -?\d+) -?\d+ \)} $placed "\\1 [expr {$y - 2 * $dbu}] )" placed
