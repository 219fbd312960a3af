source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]

proc is_hold {inst} {
  global prefix
  return [string match "${prefix}*" [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# driver of a net: instance terminal or block port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Clock gate of a register: back from its clock pin through tree buffers to the ICG
# or the clock port.
proc clock_gate {inst} {
  set net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 40 && $net ne "" && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return none
    }
    if {[string match "*dbBTerm*" $source]} {
      return [$source getName]
    }
    set gate [$source getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    set net [input_net $gate]
  }
  return none
}

# The first non-buffer driver ahead of a hold chain.
proc chain_source {inst} {
  set net [input_net $inst]
  for {set depth 0} {$depth < 200 && $net ne ""} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $source]} {
      return $source
    }
    set cell [$source getInst]
    if {![is_buffer [$cell getMaster]] || ([string match input* [$cell getName]] == 0 && ![is_hold $cell] && ![string match rebuffer* [$cell getName]])} {
      if {[string match input* [$cell getName]]} {
        set net [input_net $cell]
        continue
      }
      return $source
    }
    set net [input_net $cell]
  }
  return ""
}

# Endpoints of a hold chain: the pins beyond the last hold buffer.
proc chain_ends {inst} {
  set ends {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set net [output_net $current]
    if {$net eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_hold $sink] || [string match rebuffer* [$sink getName]]} {
        if {![dict exists $seen [$sink getName]]} {
          dict set seen [$sink getName] 1
          lappend queue $sink
        }
        continue
      }
      lappend ends $iterm
    }
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
  }
  return $ends
}

proc end_class {end source} {
  if {[string match "*dbBTerm*" $end]} {
    return "output port"
  }
  set cell [$end getInst]
  set master [$cell getMaster]
  set pin [[$end getMTerm] getName]
  if {[$master isBlock]} {
    return "macro input"
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return "clock gate enable"
  }
  if {[string match SDF* $name] || [string match DFF* $name]} {
    if {$pin eq "SI"} {
      if {$source ne "" && ![string match "*dbBTerm*" $source] && [string match SDF* [[[$source getInst] getMaster] getName]]} {
        if {[clock_gate [$source getInst]] ne [clock_gate $cell]} {
          return "scan link, different clock gates"
        }
        return "scan link, same clock gate"
      }
      return "scan link, other"
    }
    if {$pin eq "SE"} {
      return "scan enable"
    }
    if {$source ne "" && [string match "*dbBTerm*" $source]} {
      return "port register"
    }
    return "register data"
  }
  set prefix [expr {$source ne "" && [string match "*dbBTerm*" $source] ? "port through logic to" : "logic to"}]
  return "$prefix [logic_ends $cell]"
}

# Where a hold chain that ends at a logic gate leads: the kinds of timing ends within
# a few gates of it.
proc logic_ends {start} {
  set kinds {}
  set queue [list [list $start 0]]
  set seen [dict create [$start getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry cell depth
    set net [output_net $cell]
    if {$net eq "" || $depth > 6} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict set kinds "output port" 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict set kinds "macro input" 1
      } elseif {[string match ICG* [$master getName]]} {
        dict set kinds "clock gate enable" 1
      } elseif {[string match SDF* [$master getName]]} {
        dict set kinds [expr {$pin eq "SI" ? "scan link" : "register data"}] 1
      } elseif {![dict exists $seen [$sink getName]]} {
        dict set seen [$sink getName] 1
        lappend queue [list $sink [expr {$depth + 1}]]
      }
    }
  }
  return [join [lsort [dict keys $kinds]] " and "]
}

# Each hold buffer counts once, under the class of the first end of its chain's head.
set counts [dict create]
set chains [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set net [input_net $inst]
  set source [driver $net]
  if {$source ne "" && ![string match "*dbBTerm*" $source] && [is_hold [$source getInst]]} {
    continue
  }
  set head_source [chain_source $inst]
  set ends [chain_ends $inst]
  set members 1
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set out [output_net $current]
    if {$out eq ""} {
      continue
    }
    foreach iterm [$out getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [is_hold $sink] && ![dict exists $seen [$sink getName]]} {
        dict set seen [$sink getName] 1
        incr members
        lappend queue $sink
      }
    }
  }
  set classes {}
  foreach end $ends {
    lappend classes [end_class $end $head_source]
  }
  set classes [lsort -unique $classes]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join $classes {, }]"}]
  dict incr counts $class $members
  dict incr chains $class
}

set counted [tcl::mathop::+ {*}[dict values $counts]]
puts [format "hold buffers %d, counted in chains %d" $total $counted]
puts [format "%-45s %8s %8s" class buffers chains]
foreach class [lsort [dict keys $counts]] {
  puts [format "%-45s %8d %8d" $class [dict get $counts $class] [dict get $chains $class]]
}
if {$counted != $total} {
  puts "FAIL: [expr {$total - $counted}] hold buffers are in no chain"
  exit 1
}
