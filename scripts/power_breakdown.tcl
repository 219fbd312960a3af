package require json

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

if {[llength $argv] != 3} {
  fail "usage: tclsh scripts/power_breakdown.tcl instances.tsv report.json signoff.toml"
}
lassign $argv table_path report_path config_path

# The macro_mw of the sign-off configuration, in mW for each instance of a macro.
# Only the dotted form under [power] is read, so any other line naming it fails.
proc macro_adds {path} {
  set adds [dict create]
  set section ""
  foreach line [split [read_text $path] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[string match *macro_mw* $line]} {
      if {$section ne "power" || ![regexp {^macro_mw\.(\S+)\s*=\s*(\S+)$} $line -> cell value]
          || ![string is double -strict $value]} {
        fail "$path: unparsed line: $line"
      }
      dict set adds $cell $value
    } elseif {[regexp {^\[\[?([A-Za-z0-9_.-]+)\]\]?$} $line -> section]} {
      continue
    } elseif {$section eq "" && [regexp {^include\s*=\s*"([^"]+)"$} $line -> included]} {
      set adds [dict merge [macro_adds $included] $adds]
    }
  }
  return $adds
}
set adds [macro_adds $config_path]

# report figures
set report [read_text $report_path]
if {[catch {json::json2dict $report} report]} {
  fail "$report_path is not JSON: $report"
}
set figure_names {power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw
  clock_power_mw sequential_power_mw combinational_power_mw}
foreach name $figure_names {
  if {![dict exists $report figures $name] || ![string is double -strict [dict get $report figures $name]]} {
    fail "$report_path has no figure $name"
  }
  set figure($name) [dict get $report figures $name]
}

# Each cell class is split by threshold voltage, which macros have none of.
proc classify {instance cell} {
  if {[dict exists $::adds $cell]} {
    return {macros none}
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
    fail "cannot classify cell $cell of $instance"
  }
  set vt [dict get {R RVT L LVT SL SLVT} $flavor]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    return [list "taps, fill and decap" $vt]
  }
  if {[string match ICG* $cell] || [regexp {^(clkbuf|clkload|clk_apb_delay)} $instance]} {
    return [list "clock tree and gates" $vt]
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    return [list flops $vt]
  }
  if {[string match hold* $instance]} {
    return [list "hold buffers" $vt]
  }
  return [list "other logic" $vt]
}

# The netlist is flat, so only registers, gates and macros keep their unit's name.
proc unit_of {instance} {
  if {[regexp {^([^.]+)\.} $instance -> unit]} {
    return $unit
  }
  if {[regexp {^_[0-9]+_$} $instance]} {
    return "(flat logic)"
  }
  return "(layout)"
}

# sums in mW: cells, internal, switching, leakage, macro_mw add
proc accumulate {table key values} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0 0.0}
  }
  set sums($key) [lmap sum $sums($key) value $values {expr {$sum + $value}}]
}

set lines [split [string trimright [read_text $table_path] "\n"] "\n"]
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if {[lindex $lines 0] ne $header} {
  fail "$table_path: unexpected header: [lindex $lines 0]"
}
if {[llength $lines] < 2} {
  fail "$table_path has no instances"
}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    fail "$table_path line $number has [llength $fields] fields"
  }
  lassign $fields instance cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      fail "$table_path line $number: not a number: $value"
    }
  }
  lassign [classify $instance $cell] class vt
  set add [expr {$class eq "macros" ? [dict get $adds $cell] : 0.0}]
  set values [list 1 [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $add]
  accumulate by_class [list $class $vt] $values
  accumulate by_unit [list [unit_of $instance] $vt] $values
  accumulate by_all all $values
  accumulate by_group $class $values
}

lassign $by_all(all) cell_count internal switching leakage added
set total [expr {$internal + $switching + $leakage + $added}]
if {$total <= 0.0} {
  fail "$table_path holds no power"
}

proc power_row {name sums} {
  lassign $sums cells internal switching leakage add
  set sum [expr {$internal + $switching + $leakage + $add}]
  list {*}$name $cells [format %.3f $internal] [format %.3f $switching] [format %.3f $leakage] \
    [format %.3f $add] [format %.3f $sum] [format %.1f%% [expr {100.0 * $sum / $::total}]]
}

# A reStructuredText simple table, with each column aligned left (l) or right (r).
# Its first column is never blank, because a blank one would continue the row above.
proc print_table {headings aligns rows} {
  set widths [lmap heading $headings {string length $heading}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set formats [lmap width $widths align $aligns {expr {$align eq "l" ? "%-${width}s" : "%${width}s"}}]
  puts $rule
  puts [string trimright [join [lmap format $formats cell $headings {format $format $cell}] "  "]]
  puts $rule
  foreach row $rows {
    puts [string trimright [join [lmap format $formats cell $row {format $format $cell}] "  "]]
  }
  puts $rule
  puts ""
}

proc group_total {names} {
  set sum 0.0
  foreach name $names {
    if {[info exists ::by_group($name)]} {
      lassign $::by_group($name) cells internal switching leakage add
      set sum [expr {$sum + $internal + $switching + $leakage + $add}]
    }
  }
  return $sum
}

proc grouped_rows {table names} {
  upvar $table sums
  set rows {}
  foreach name $names {
    set all {0 0.0 0.0 0.0 0.0}
    set count 0
    foreach vt {none RVT LVT SLVT} {
      if {[info exists sums([list $name $vt])]} {
        lappend rows [power_row [list $name $vt] $sums([list $name $vt])]
        set all [lmap sum $all value $sums([list $name $vt]) {expr {$sum + $value}}]
        incr count
      }
    }
    if {$count > 1} {
      lappend rows [power_row [list $name all] $all]
    }
  }
  lappend rows [power_row {total all} $::by_all(all)]
  return $rows
}

set headings {Vt Cells Internal Switching Leakage macro_mw Total Share}
set aligns {l l r r r r r r r}
set classes {macros "clock tree and gates" flops "hold buffers" "taps, fill and decap" "other logic"}
set units [lsort -unique [lmap key [array names by_unit] {lindex $key 0}]]
set units [concat [lsearch -all -inline -not -glob $units (*)] [lsearch -all -inline -glob $units (*)]]

puts "Power by cell class (mW)"
puts ""
print_table [linsert $headings 0 Class] $aligns [grouped_rows by_class $classes]

puts "Power by unit (mW)"
puts ""
print_table [linsert $headings 0 Unit] $aligns [grouped_rows by_unit $units]

# The macros' own leakage is left out of the logic's share.
set logic_total [expr {$total - [group_total macros]}]
set logic_leakage $leakage
if {[info exists by_group(macros)]} {
  set logic_leakage [expr {$leakage - [lindex $by_group(macros) 3]}]
}
puts [format "Leakage at the sign-off corner: %.3f mW, %.1f%% of the total." $leakage [expr {100.0 * $leakage / $total}]]
if {$logic_total > 0.0} {
  puts [format "Leakage of the logic (total less macros): %.3f of %.3f mW, %.1f%%." \
    $logic_leakage $logic_total [expr {100.0 * $logic_leakage / $logic_total}]]
}
puts ""

puts "Figures of report.json beside the table (mW)"
puts ""
set rows {}
foreach {name own source} [list \
    power_mw $total "all rows with macro_mw" \
    internal_power_mw $internal "all rows" \
    switching_power_mw $switching "all rows" \
    leakage_power_mw $leakage "all rows" \
    macro_power_mw [group_total macros] "macros with macro_mw" \
    clock_power_mw [group_total {"clock tree and gates"}] "clock tree and gates" \
    sequential_power_mw [group_total flops] "flops" \
    combinational_power_mw [group_total {"hold buffers" "taps, fill and decap" "other logic"}] \
      "hold buffers, taps and other logic"] {
  lappend rows [list $name [format %.3f $figure($name)] [format %.3f $own] $source]
}
print_table {Figure report.json Table "Table rows"} {l r r l} $rows

set difference [expr {100.0 * abs($total - $figure(power_mw)) / $figure(power_mw)}]
if {$difference > 0.1} {
  fail [format "table total %.3f mW differs from power_mw %.3f mW by %.2f%%" $total $figure(power_mw) $difference]
}
puts [format "%d cells, table total %.3f mW, power_mw %.3f mW, difference %.4f%%" \
  $cell_count $total $figure(power_mw) $difference]
