source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)

# cells, macros and pins, without the grid above M4
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options [list Layers/$layer false]
}
lappend options {Misc/Instances/names false}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 2000 {*}$arguments $::env(IMAGE)
