source flow/route_settings.tcl

# One mode a session, shift first, so that the func session sees the last of the
# edits and checks its setup after them.
set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  error "ECO_MODE is $mode, not func or shift"
}
read_db $::env(INPUT_DB)
read_corners
set ::clock_tree_built 1
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

lassign [split $signal_layers -] bottom_layer top_layer
set spef [file rootname $::env(OUTPUT)].spef
define_process_corner -ext_model_index 0 X

proc extract_wires {} {
  global rcx_rules spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
}

proc placement_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_shapes {master pin} {
  set shapes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

# Setup (in func) and hold are repaired on the extracted wires, to the margins that
# the route settings give. Cells that the repair leaves alone are locked while the new
# ones are legalized, and only the nets of new or moved cells, and of resized cells'
# pins whose shapes changed, lose their wires.
proc repair_round {mode} {
  global eco_hold_margin eco_setup_margin hold_repair_options hold_buffers fill_cells bottom_layer top_layer
  set block [ord::get_db_block]

  remove_fillers
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [placement_key $inst]
  }

  global_route -start_incremental
  if {$mode eq "func" && [sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  set_dont_use $hold_buffers

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [placement_key $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [placement_key $inst]
    set moved 1
    if {[dict exists $placed $name]} {
      set was [dict get $placed $name]
      if {$was eq $now} {
        continue
      }
      set moved [expr {[lrange $was 1 end] ne [lrange $now 1 end]}]
      set old_master [[ord::get_db] findMaster [lindex $was 0]]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {!$moved && [pin_shapes $old_master $pin] eq [pin_shapes [$inst getMaster] $pin]} {
        continue
      }
      dict set changed [$net getName] $net
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$mode nets to reroute [dict size $changed]"
  global_route -end_incremental

  # decap cells carry M1 obstructions, so the rows are filled before the router runs
  filler_placement $fill_cells
  global_connect
  check_placement

  set drc_report $::env(FLOW_DIR)/reports/eco_${mode}_drc.rpt
  file mkdir [file dirname $drc_report]
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "$mode router violations $violations"
  if {$violations > 0} {
    error "$violations violations left after rerouting the $mode repair, listed in $drc_report"
  }

  extract_wires
}

# The port delays count from the register nearest the mean clock arrival, which is
# picked when the constraints are read, so they are read on the extracted wires.
extract_wires
read_timing [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set_propagated_clock [all_clocks]

# A mode that already meets its margins is left alone, because the repair would
# still pad ends that meet them narrowly.
report_slack_figures $mode
set setup_short [expr {$mode eq "func" && [sta::worst_slack -max] < $eco_setup_margin}]
if {$setup_short || [sta::worst_slack -min] < $eco_hold_margin} {
  repair_round $mode
  report_slack_figures $mode
}
if {[sta::worst_slack -max] < 0} {
  error [format "%s setup slack %.1f ps after the ECO" $mode [sta::worst_slack -max]]
}

write_db $::env(OUTPUT)
