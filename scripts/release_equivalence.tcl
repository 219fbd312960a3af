package require json

set release_dir $::env(RELEASE_DIR)
set current_dir $::env(CURRENT_DIR)
set work_dir $::env(WORK_DIR)
set release_name $::env(RELEASE_NAME)
set macro_models $::env(MACRO_MODELS)
set boxes [lmap path $macro_models {file rootname [file tail $path]}]

proc fail {message} {
  puts "release equivalence: FAIL: $message"
  exit 1
}

set gated_clocks {}
foreach entry $::env(GATED_MACRO_CLOCKS) {
  set fields [split $entry ,]
  if {[llength $fields] != 3} {
    fail "$entry is not a macro clock pin, a gate and an expected enable"
  }
  lappend gated_clocks $fields
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsort -unique [lsearch -all -inline -not -exact $lines {}]]
}

proc read_names {name kind} {
  lmap line [read_lines [file join $::work_dir $name.$kind]] {regsub {^[^/]*/} $line {}}
}

# Each design is elaborated with the defines of its design file, the macros and the
# clock gate cell as black boxes. Clocks become plain signals (clk2fflogic), so
# that a register moved to another clock shows as a difference.
proc elaborate {root name {extra_files {}}} {
  set handle [open [file join $root $::env(DESIGN_FILE)]]
  set design [json::json2dict [read $handle]]
  close $handle
  set top [dict get $design top]
  set files [lmap path [dict get $design files] {file join $root $path}]
  set includes [lmap path [dict get $design inc] {string cat -I [file join $root $path]}]
  if {[dict exists $design defines]} {
    dict for {macro value} [dict get $design defines] {lappend includes -D $macro=$value}
  }

  # Assertions are skipped, because the frontend refuses some of their property
  # forms and they hold no hardware.
  yosys read_verilog -lib {*}$::macro_models
  yosys read_slang --ignore-assertions --top $top {*}$includes {*}$files {*}$extra_files
  yosys hierarchy -check -top $top
  yosys proc
  yosys flatten
  yosys memory
  yosys opt_clean

  # The registers of the expected gates take the names they have in the current
  # wrappers, one level up.
  set inventory [file join $::work_dir $name]
  yosys tee -q -o $inventory.expected select -list {t:$*dff*} {%co:+[Q]} w:*.u_expected_gate.* %i
  yosys cd $top
  foreach register [read_names $name expected] {
    yosys rename $register [string map {.u_expected_gate. .} $register]
  }
  yosys cd ..

  # inventory of ports, registers and boxes, compared by name before the proof
  yosys tee -q -o $inventory.inputs select -list i:*
  yosys tee -q -o $inventory.outputs select -list o:*
  yosys tee -q -o $inventory.registers select -list {t:$*dff*} {t:$*dlatch*} %u {%co:+[Q]} w:* %i
  set box_cells [lmap box $::boxes {string cat t:$box}]
  yosys tee -q -o $inventory.boxes select -list {*}$box_cells

  # Each box instance is turned into ports named after its pins: its outputs become
  # inputs shared by both designs and its inputs become compared points.
  yosys expose -evert {*}$box_cells
  yosys tee -q -o $inventory.checked select -list o:*

  # The cleanup after clk2fflogic must stay: without it the proof had not finished
  # after ten minutes.
  yosys clk2fflogic
  yosys opt_clean
  yosys rename $top $name
}

# The new clock gates are the only names allowed in the current RTL alone.
proc compare_inventory {kind label {new_in_current {}}} {
  set release [read_names release $kind]
  set current [read_names current $kind]
  set only_release [lmap item $release {if {$item in $current} continue; set item}]
  set only_current [lmap item $current {if {$item in $release || $item in $new_in_current} continue; set item}]
  if {[llength $only_release] || [llength $only_current]} {
    puts "$label only in $::release_name: [join [lrange $only_release 0 19] { }]"
    puts "$label only in the current RTL: [join [lrange $only_current 0 19] { }]"
    fail "the $label of the two designs differ by name"
  }
  return [llength $release]
}

elaborate $release_dir release $::env(GATE_REFERENCE)
yosys design -stash release
elaborate $current_dir current
yosys design -copy-from release -as release release

set gates [lmap entry $gated_clocks {lindex $entry 1}]
foreach kind {inputs outputs registers boxes} {
  set count($kind) [compare_inventory $kind $kind $gates]
}
puts "release equivalence: $count(inputs) inputs, $count(outputs) outputs,\
  $count(registers) registers and $count(boxes) black boxes match by name,\
  besides [llength $gates] new clock gates"

# gated macro clocks
yosys tee -q -o [file join $work_dir release.wires] select -list release/w:*
set release_wires [read_names release wires]
set current_pins [read_names current checked]
set current_boxes [read_names current boxes]
set release_boxes [read_names release boxes]
foreach entry $gated_clocks {
  lassign $entry clock gate enable
  if {$gate ni $current_boxes || $gate in $release_boxes} {
    fail "$gate is not a clock gate new in the current RTL"
  }
  if {$clock ni $current_pins || $clock ni $release_wires} {
    fail "$clock is not a macro pin in both designs"
  }
  if {$enable ni $release_wires} {
    fail "$enable is not a signal of $release_name"
  }
  set wrapper [file rootname [file rootname $clock]]
  if {[file rootname [file rootname $enable]] ne $wrapper} {
    fail "$clock and $enable are not in one wrapper"
  }
}

# In the release each gated macro clock pin is cut from its clock and driven by an
# input named after the gate's output, so that proving the pin equal shows the macro
# is clocked by exactly that gate. The gate's own pins are compared against outputs
# added to the release: the macro's clock, the expected enable and scan_en.
yosys cd release
foreach entry $gated_clocks {
  lassign $entry clock gate enable
  yosys rename $clock $clock.release
  yosys delete -port w:$clock.release
  yosys add -input $gate.GCLK 1
  yosys add -output $clock 1
  yosys connect -set $clock $gate.GCLK
  foreach {pin signal} [list CLK $clock.release ENA $enable SE scan_en] {
    yosys add -output $gate.$pin 1
    yosys connect -set $gate.$pin $signal
  }
}
yosys tee -q -o [file join $work_dir release.checked] select -list o:*
yosys cd ..
compare_inventory checked {outputs and box inputs}

# proof
yosys equiv_make release current equiv
yosys hierarchy -top equiv

# every output, register and box input has to be one of the compared points
set points_file [file join $work_dir points.txt]
yosys tee -q -o $points_file select -list {t:$equiv} {%co:+[Y]} w:* %i
set points [read_names points txt]
foreach {kind label} {checked {outputs and box inputs} registers registers} {
  set names [read_names current $kind]
  set missing [lmap name $names {if {$name in $points} continue; set name}]
  if {[llength $missing]} {
    fail "[llength $missing] $label are not compared: [join [lrange $missing 0 19] { }]"
  }
}

# equiv_struct joins the points of aliased names, which halves the proof time
yosys equiv_struct
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys tee -q -o [file join $work_dir status.txt] equiv_status

set status [read_lines [file join $work_dir status.txt]]
set summary [lsearch -inline -regexp $status {are proven and [0-9]+ are unproven}]
if {![regexp {cells ([0-9]+) are proven and ([0-9]+) are unproven} $summary -> proven unproven]} {
  fail "no equivalence status was written"
}
if {$unproven > 0} {
  set differences {}
  foreach line $status {
    if {[regexp {Unproven \$equiv \S+:\s+\\?(\S+?)_gold( \[[0-9]+\])?} $line -> signal bit]} {
      lappend differences $signal$bit
    }
  }
  puts "differs: [join [lrange $differences 0 19] {, }]"
  fail "$unproven of [expr {$proven + $unproven}] points are not proven equal to $release_name"
}
if {$proven == 0} {
  fail "no points were compared"
}
puts "release equivalence: PASS: $proven points, among them every output, register and\
  box input, are equal to $release_name, and [llength $gated_clocks] macro clock gates\
  have the expected enables"
