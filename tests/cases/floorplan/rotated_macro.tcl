set expect {^FAIL macro: \S*bank1\S* is in R180, expected R0}
regsub {(\n +- \S*bank1\S* fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \)) N ;} $placed {\1 S ;} placed
