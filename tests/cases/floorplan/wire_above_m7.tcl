set expect {^FAIL layer: wire of scan_in\[0\] on M8, above M7}
regexp {\n +- scan_in\[0\] \+ NET[^;]*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $placed -> x y
regsub {(\n +- scan_in\[0\] \( PIN scan_in\[0\] \)[^;]*?) \+ USE SIGNAL ;} $placed \
  "\\1 + ROUTED M8 ( $x $y ) ( $x [expr {$y + 2000}] ) + USE SIGNAL ;" placed
