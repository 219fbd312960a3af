# port groups of each mode
set port_groups(func) {
  west_in input {ray_* desc_*} north_in input fill_* east_in input cand_* apb_in input apb_*
  west_out output {ray_* desc_*} north_out output fill_* east_out output cand_* apb_out output apb_*
}

# Chain 7 shifts on clk_apb and the others on clk_core, so its ports are a group of their
# own. The functional ports keep their budgets in shift mode and their registers still
# launch and capture on the shift clocks, so they are compared too.
set port_groups(shift) {
  scan_in input {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  scan_out output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  scan_in7 input scan_in[7] scan_out7 output scan_out[7]
  west_in input {ray_* desc_*} north_in input fill_* east_in input cand_* apb_in input apb_*
  west_out output {ray_* desc_*} north_out output fill_* east_out output cand_* apb_out output apb_*
}

# worst setup and hold slack of each port group, one line each
proc report_port_slacks {file mode} {
  if {![info exists ::port_groups($mode)]} {
    error "MODE is $mode, not [join [array names ::port_groups] { or }]"
  }
  set channel [open $file w]
  foreach {group direction pattern} $::port_groups($mode) {
    set ports [get_ports -filter "direction == $direction" $pattern]
    if {[llength $ports] == 0} {
      close $channel
      error "no $direction port for $group"
    }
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
