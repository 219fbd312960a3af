set expect {^FAIL keepout: \S+ at \([0-9., ]+\) is within [0-9.]+ um of \S*work_queue}
regexp {UNITS DISTANCE MICRONS (\d+)} $placed -> dbu
regexp {\nset sram_halo ([0-9.]+)} $settings -> halo
regexp {\n +- \S*work_queue\S* fakeregfile_128x64 \+ \w+ \( (-?\d+) (-?\d+) \)} $placed -> x y
set x [expr {$x - round($halo * $dbu / 2)}]
set y [expr {$y + 10 * $dbu}]
regsub {(\n +- \S+ SDFHx1_ASAP7_75t_L \+ PLACED \()[^)]*\)} $placed "\\1 $x $y )" placed
