source flow/settings.tcl

read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each plain flop becomes its mux-D twin of the same drive, under the same name and
# place. SDFH stores !SI when SE is high and !D otherwise, so with scan_en low it is
# the DFFHQN it replaces. The twin has two more pins, so the instance is made anew.
set plain {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQNx* $master_name]} {
    lappend plain $inst
  } elseif {[string match DFF* $master_name]} {
    lappend kept "[$inst getName] $master_name"
  }
}

foreach inst $plain {
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin_name
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
}
# the twins are new instances, so their supply pins need connecting
global_connect
puts "swapped [llength $plain] flops, kept [llength $kept]"

# Only the reset synchronizers may stay out of the chains.
foreach entry $kept {
  if {![string match "* DFFASRHQN*" $entry]} {
    error "flop without a scan twin: $entry"
  }
}

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
