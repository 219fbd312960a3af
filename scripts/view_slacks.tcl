# worst setup and hold slack of each port group, one line each
proc report_port_slacks {file} {
  set channel [open $file w]
  foreach {group direction pattern} {
    west_in input {ray_* desc_*} north_in input fill_* east_in input cand_* apb_in input apb_*
    west_out output {ray_* desc_*} north_out output fill_* east_out output cand_* apb_out output apb_*
  } {
    set ports [get_ports -filter "direction == $direction" $pattern]
    foreach side {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $side]
      } else {
        set paths [find_timing_paths -to $ports -path_delay $side]
      }
      if {[llength $paths] == 0} {
        close $channel
        error "no $side path for $group"
      }
      puts $channel [format "%s %s %.1f" $group $side [get_property [lindex $paths 0] slack]]
    }
  }
  close $channel
}
