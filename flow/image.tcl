source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)

# The placement picture shows cells, macros and pins alone, and the routed one leaves
# out the supply mesh on M8 and M9, which would cover the signal wires.
set options {}
foreach layer $::env(HIDDEN_LAYERS) {
  lappend options [list Layers/$layer false]
}
lappend options {Misc/Instances/names false}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 2000 {*}$arguments $::env(IMAGE)
