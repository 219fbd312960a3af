set expect {^FAIL layer: pin ray_data\[0\] is on M8, above M7}
regsub {(\n +- ray_data\[0\] \+ NET[^;]*\+ LAYER) \w+ } $placed {\1 M8 } placed
