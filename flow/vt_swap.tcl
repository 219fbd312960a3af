# Threshold voltage by slack. A data cell whose paths keep the floor at ss after the
# change takes the next higher threshold voltage of the same footprint (SLVT to LVT,
# LVT to RVT). The cells of the clock trees and the clock gates keep theirs, and so
# do the spare cells, which a later change finds by their masters.

# The kit's fast RVT view of XOR2 and XNOR2 has arcs that its slow view lacks, and
# a timer with both corners loaded drops them, so those cells stay LVT.
proc next_vt_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt]} {
    return ""
  }
  set next [expr {$vt eq "SL" ? "L" : "R"}]
  if {$next eq "R" && [regexp {^X(N)?OR2x} $stem]} {
    return ""
  }
  if {[[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

# cells from each clock port down to the register and macro clock pins
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach port {clk_core clk_apb} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
          continue
        }
        dict set cells [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Worst setup slack over a cell's pins, or nothing for a cell that no timed path
# passes, such as the buffers of scan_en under case analysis. Such a cell keeps its
# threshold voltage, because its drive is judged nowhere here.
proc instance_slack {name} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e29 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc count_vt {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# Rounds of swaps from the largest slack down. After each round the changed cells on
# paths below the floor go back, until no path is below it, and are not tried again.
# The update script brings the parasitics up to date after each batch.
proc swap_vt_by_slack {floor update} {
  set skip [clock_tree_cells]
  set slew_violations [sta::max_slew_violation_count]
  set capacitance_violations [sta::max_capacitance_violation_count]
  set changed {}
  set kept {}
  foreach gap {200 100 50 25 12 0} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $skip $name] || [dict exists $kept $name] || [string match spare_* $name]
          || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
      }
      set next [next_vt_master $master]
      if {$next eq ""} {
        continue
      }
      set slack [instance_slack $name]
      if {$slack eq "" || $slack < $floor + $gap} {
        continue
      }
      replace_cell $name $next
      dict lappend changed $name $master
      incr count
    }
    eval $update

    set undone 0
    while {1} {
      set back {}
      dict for {name masters} $changed {
        set slack [instance_slack $name]
        if {$slack ne "" && $slack < $floor} {
          lappend back $name
        }
      }
      if {![llength $back]} {
        break
      }
      foreach name $back {
        replace_cell $name [lindex [dict get $changed $name] 0]
        dict unset changed $name
        dict set kept $name 1
      }
      incr undone [llength $back]
      eval $update
    }
    puts [format "vt swap above %.0f ps: %d changes, %d cells taken back" [expr {$floor + $gap}] $count $undone]
  }
  puts "vt swap: [dict size $changed] cells changed; cells by threshold voltage [count_vt]"

  # the weaker cells must not break a slew or capacitance limit
  if {[sta::max_slew_violation_count] > $slew_violations
      || [sta::max_capacitance_violation_count] > $capacitance_violations} {
    error "the threshold voltage swap breaks slew or capacitance limits"
  }
}
