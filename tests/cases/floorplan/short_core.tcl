set expect {^FAIL outline: core [0-9.]+ x [0-9.]+ um has width:height}
set heights {}
foreach {match y} [regexp -all -inline {\nROW \S+ \S+ -?\d+ (-?\d+) } $placed] {
  lappend heights $y
}
foreach y [lrange [lsort -integer -decreasing -unique $heights] 0 9] {
  regsub -all "\nROW \[^\n\]* $y \[^\n\]*;" $placed "" placed
}
