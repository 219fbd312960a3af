source flow/route_settings.tcl

read_db $::env(INPUT_DB)
source $::env(ECO_PLAN)
source $::env(HELD_NETS)
lassign [split $signal_layers -] bottom_layer top_layer
set eco_bottom_layer $bottom_layer
set eco_top_layer M4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  return $points
}

# the clock port behind a clock pin, through the tree's buffers and gates
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set next [$input getNet]
      }
    }
    if {$next eq "NULL"} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# spare cells by kind, from their masters
set kind_patterns {nand2 NAND2* nor2 NOR2* inv INV* buf BUF* aoi22 AOI22* oai22 OAI22* flop SDFH*}
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  foreach {kind pattern} $kind_patterns {
    if {[string match $pattern $master]} {
      set key $kind
      if {$kind eq "flop"} {
        set key "flop [clock_of [$inst findITerm CLK]]"
      }
      dict lappend spares $key $inst
    }
  }
}
dict for {key insts} $spares {
  puts "spares $key: [llength $insts]"
}

# anchors: where the taps with one net and the rewired registers lie
set new_nets {}
foreach cell $eco_cells {
  lassign $cell name kind clock inputs output
  dict set new_nets [lindex $output 1] $name
}
set anchor_points {}
foreach rewire $eco_rewire {
  lassign $rewire register pin net
  dict lappend anchor_points $net [center [find_instance $register]]
}
foreach cell $eco_cells {
  lassign $cell name kind clock inputs output
  set points {}
  foreach input $inputs {
    lassign $input pin source nets
    if {$source eq "taps" && [llength $nets] == 1} {
      lappend points {*}[net_points [find_net [lindex $nets 0]]]
    }
  }
  if {[dict exists $anchor_points [lindex $output 1]]} {
    lappend points {*}[dict get $anchor_points [lindex $output 1]]
  }
  dict set cell_points $name $points
}

# Cells with no anchor of their own take their neighbours' through the new nets. A
# buffer drives a long net, so it sits by its driver.
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach cell $eco_cells {
    lassign $cell name kind clock inputs output
    if {[llength [dict get $cell_points $name]] > 0} {
      continue
    }
    set points {}
    foreach other $eco_cells {
      lassign $other other_name other_kind other_clock other_inputs other_output
      set linked [expr {[lindex $other_output 1] in [lmap input $inputs {lindex $input 2}]}]
      foreach input $other_inputs {
        if {$kind ne "buf" && [lindex $input 1] eq "new" && [lindex $input 2] eq [lindex $output 1]} {
          set linked 1
        }
      }
      if {$linked && [llength [dict get $cell_points $other_name]] > 0} {
        lappend points [mean [dict get $cell_points $other_name]]
      }
    }
    if {[llength $points] > 0} {
      dict set cell_points $name $points
    }
  }
}

# each cell on the free spare of its kind nearest its anchor
set used {}
set placed {}
foreach cell $eco_cells {
  lassign $cell name kind clock inputs output
  set key [expr {$kind eq "flop" ? "flop $clock" : $kind}]
  if {![dict exists $spares $key]} {
    error "no spare cell of kind $key"
  }
  set points [dict get $cell_points $name]
  if {[llength $points] == 0} {
    error "no anchor for $name"
  }
  set anchor [mean $points]
  set best "NULL"
  foreach inst [dict get $spares $key] {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    set far [distance $anchor [center $inst]]
    if {$best eq "NULL" || $far < $best_distance} {
      set best $inst
      set best_distance $far
    }
  }
  if {$best eq "NULL"} {
    error "spare cells of kind $key run out at $name"
  }
  dict set used [$best getName] 1
  dict set placed $name $best
  puts [format "eco %-24s %-6s %s, %.1f um from its anchor" $name $kind [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# A buffer's loads farther than the repeater reach are driven through a further spare
# buffer half way to them, which serves the loads near it too, so that no new net
# is longer than one buffer can drive within the slew limit. The reach is in um,
# and no reach adds no repeater.
set repeater_reach 0
if {[info exists ::env(ECO_REPEATER_REACH)] && $::env(ECO_REPEATER_REACH) ne ""} {
  set repeater_reach [expr {round($::env(ECO_REPEATER_REACH) * $dbu)}]
}
set repeaters {}
if {$repeater_reach > 0} {
  set added {}
  foreach cell $eco_cells {
    lassign $cell name kind clock inputs output
    if {$kind ne "buf"} {
      continue
    }
    set source [lindex $output 1]
    set origin [center [dict get $placed $name]]
    set made {}
    set rewritten {}
    foreach other $eco_cells {
      lassign $other other_name other_kind other_clock other_inputs other_output
      set point [center [dict get $placed $other_name]]
      if {[distance $origin $point] <= $repeater_reach
          || [lsearch -exact [lmap input $other_inputs {lindex $input 2}] $source] < 0} {
        continue
      }
      set chosen ""
      foreach {repeater spot} $made {
        if {[distance $spot $point] <= $repeater_reach / 2} {
          set chosen $repeater
        }
      }
      if {$chosen eq ""} {
        set middle [list [expr {([lindex $origin 0] + [lindex $point 0]) / 2}] \
          [expr {([lindex $origin 1] + [lindex $point 1]) / 2}]]
        set best "NULL"
        foreach inst [dict get $spares buf] {
          if {[dict exists $used [$inst getName]]} {
            continue
          }
          set far [distance $middle [center $inst]]
          if {$best eq "NULL" || $far < $best_distance} {
            set best $inst
            set best_distance $far
          }
        }
        if {$best eq "NULL"} {
          error "spare buffers run out at the repeaters of $source"
        }
        set chosen ${source}_repeater_[expr {[llength $made] / 2}]
        dict set used [$best getName] 1
        dict set placed $chosen $best
        lappend made $chosen [center $best]
        lappend added [list $chosen buf - [list [list A new $source]] [list Y ${chosen}_out]]
        puts [format "eco %-24s %-6s %s, repeater of %s" $chosen buf [$best getName] $source]
      }
      dict set rewritten $other_name ${chosen}_out
    }
    dict set repeaters $source $rewritten
  }
  set cells_with_repeaters {}
  foreach cell $eco_cells {
    lassign $cell name kind clock inputs output
    foreach {source rewritten} $repeaters {
      if {[dict exists $rewritten $name]} {
        set inputs [lmap input $inputs {
          if {[lindex $input 2] eq $source} {
            list [lindex $input 0] new [dict get $rewritten $name]
          } else {
            set input
          }
        }]
      }
    }
    lappend cells_with_repeaters [list $name $kind $clock $inputs $output]
  }
  set eco_cells [concat $cells_with_repeaters $added]
}

# Taps with several nets: the one nearest the spare, a net with wire above the ECO's
# layers after those below, and a port's own net last.
set held_names {}
foreach name $eco_held_nets {
  dict set held_names $name 1
}

proc pick_tap {nets inst} {
  global held_names
  set best ""
  foreach name $nets {
    set net [find_net $name]
    set far 1e12
    foreach point [net_points $net] {
      set far [expr {min($far, [distance $point [center $inst]])}]
    }
    if {[dict exists $held_names [$net getName]]} {
      set far [expr {$far + 1e8}]
    }
    if {[llength [$net getBTerms]] > 0} {
      set far [expr {$far + 1e9}]
    }
    if {$best eq "" || $far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  return $best
}

# connections
set changed {}
proc touch {net how} {
  upvar changed changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] $how $net
  }
}

# A spare flop's output is already its chain's scan net, which the change's loads join.
set aliases {}

proc new_net {name} {
  global aliases
  if {[dict exists $aliases $name]} {
    return [dict get $aliases $name]
  }
  set block [ord::get_db_block]
  set net [$block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_$name]
  }
  return $net
}

proc reconnect {iterm net} {
  upvar changed changed
  [$iterm getInst] setDoNotTouch false
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch false
  }
  touch [$iterm getNet] lost
  $iterm disconnect
  $iterm connect $net
  touch $net gained
}

# The change is routed below M5, so that the layers above keep their wires. The
# global router gets no room there for the nets that it reroutes.
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer

# a spare put to use is logic from here on, so it loses the protection of the unused
global_route -start_incremental
foreach cell $eco_cells {
  lassign $cell name kind clock inputs output
  set inst [dict get $placed $name]
  set scan_net [[$inst findITerm [lindex $output 0]] getNet]
  if {$kind eq "flop" && $scan_net ne "NULL"} {
    dict set aliases [lindex $output 1] $scan_net
  }
}
foreach cell $eco_cells {
  lassign $cell name kind clock inputs output
  set inst [dict get $placed $name]
  foreach input $inputs {
    lassign $input pin source nets
    if {$source eq "new"} {
      set net [new_net $nets]
    } else {
      set net [pick_tap $nets $inst]
    }
    reconnect [$inst findITerm $pin] $net
  }
  if {![dict exists $aliases [lindex $output 1]]} {
    reconnect [$inst findITerm [lindex $output 0]] [new_net [lindex $output 1]]
  }
}
foreach rewire $eco_rewire {
  lassign $rewire register pin net
  reconnect [[find_instance $register] findITerm $pin] [new_net $net]
}

# A net that lost a pin loses its wire, which would still touch that pin. A net that
# only gained pins keeps its wire, and the router joins the new pins to it.
set rerouted 0
set extended 0
dict for {name ways} $changed {
  if {[dict exists $ways lost]} {
    set net [dict get $ways lost]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  } else {
    incr extended
  }
}
puts "nets rerouted $rerouted, nets extended $extended"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router routes anew every net with wire above its top layer, so the nets that
# reach above M4 and are not part of the change are made special while it runs:
# their wires then stand as they are, as the grid's do.
set held {}
foreach name $eco_held_nets {
  if {![dict exists $changed $name]} {
    set net [find_net $name]
    $net setSpecial
    lappend held $net
  }
}
puts "nets held above $eco_top_layer: [llength $held]"

set drc_report $::env(FLOW_DIR)/reports/metal_eco_drc.rpt
file mkdir [file dirname $drc_report]
detailed_route -output_drc $drc_report -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -verbose 1
foreach net $held {
  $net clearSpecial
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations $violations"
if {$violations > 0} {
  error "$violations violations left after routing the change, listed in $drc_report"
}

global_connect
check_placement
write_db $::env(OUTPUT)
