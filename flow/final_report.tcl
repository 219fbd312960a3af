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

# Each mode is timed in a session of its own, as at sign-off. The func session
# extracts the wires and the shift session reads them back.
set mode $::env(MODE)
set spef [file rootname $::env(DEF)].spef
if {$mode eq "func"} {
  # the technology LEF gives the cuts no resistance, so they take the platform's values
  foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set_propagated_clock [all_clocks]
report_figures $mode
report_checks -path_delay max -scenes ss -digits 1 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes ss -digits 1
report_checks -path_delay min -scenes ff -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
