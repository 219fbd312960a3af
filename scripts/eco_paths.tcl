source flow/route_settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)
read_corners
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ends of the change: every register data pin on a net that the ECO made
set registers {}
foreach net [get_nets eco_*] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend registers $pin
    }
  }
}
if {[llength $registers] == 0} {
  puts "FAIL no register pin on a net of the change"
  exit 1
}
puts "ends of the change: [llength $registers] register pins"

report_checks -to $registers -path_delay max -scenes ss -group_path_count 100 -format end -digits 1
report_checks -to $registers -path_delay min -scenes ss -group_path_count 100 -format end -digits 1
report_checks -to $registers -path_delay min -scenes ff -group_path_count 100 -format end -digits 1
report_checks -to $registers -path_delay min -scenes ff -digits 1 -fields {slew capacitance fanout}
report_checks -from [get_ports apb_pwdata*] -to $registers -path_delay min -scenes ff -digits 1
