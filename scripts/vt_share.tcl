proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# inputs
foreach name {INPUT FLOW_SETTINGS LIMIT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(INPUT)]} {
  fail "$::env(INPUT) cannot be read"
}
set limit $::env(LIMIT)
if {![string is double -strict $limit] || $limit <= 0 || $limit >= 100} {
  fail "LIMIT is '$limit', not a share in percent"
}

source $::env(FLOW_SETTINGS)
if {[file extension $::env(INPUT)] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
  }
  read_def $::env(INPUT)
} else {
  read_db $::env(INPUT)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(INPUT)"
}

# Counted as synthesis counts its netlist: every cell but the macros. Well taps, fill
# and decap cells have no signal pin and are in no netlist, so they are left out.
set macros 0
set physical 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cells in $::env(INPUT)"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "cells %d (left out: %d macros, %d taps, fill and decap cells)" $cells $macros $physical]
puts [format "slvt_cells %d" $slvt]
puts [format "slvt_percent %.2f" $share]
if {$share > $limit} {
  fail [format "SLVT on %.2f%% of %d cells, over the limit of %s%%" $share $cells $limit]
}
puts [format "PASS SLVT on %.2f%% of %d cells, limit %s%%" $share $cells $limit]
