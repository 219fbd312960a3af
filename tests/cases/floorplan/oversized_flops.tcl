set expect {^FAIL utilization: starting utilization [0-9.]+%}
set start [string map {" SDFHx1_ASAP7_75t_L " " SDFHx4_ASAP7_75t_L "} $start]
