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

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsort -unique [lsearch -all -inline -not -exact $lines {}]]
}

# Each design is elaborated at its default parameters, with the macros and the
# clock gate cell as black boxes. Clocks become plain signals (clk2fflogic), so
# that a register moved to another clock shows as a difference.
proc elaborate {root name} {
  set handle [open [file join $root design.json]]
  set design [json::json2dict [read $handle]]
  close $handle
  set top [dict get $design top]
  set files [lmap path [dict get $design files] {file join $root $path}]
  set includes [lmap path [dict get $design inc] {string cat -I [file join $root $path]}]

  # Assertions are skipped, because the frontend refuses some of their property
  # forms and they hold no hardware.
  yosys read_verilog -lib {*}$::macro_models
  yosys read_slang --ignore-assertions --top $top {*}$includes {*}$files
  yosys hierarchy -check -top $top
  yosys proc
  yosys flatten
  yosys memory
  yosys opt_clean

  # inventory of ports, registers and boxes, compared by name before the proof
  set inventory [file join $::work_dir $name]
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

proc compare_inventory {kind} {
  set release [read_lines [file join $::work_dir release.$kind]]
  set current [read_lines [file join $::work_dir current.$kind]]
  set only_release [lmap item $release {if {$item in $current} continue; set item}]
  set only_current [lmap item $current {if {$item in $release} continue; set item}]
  if {[llength $only_release] || [llength $only_current]} {
    puts "$kind only in $::release_name: [join [lrange $only_release 0 19] { }]"
    puts "$kind only in the current RTL: [join [lrange $only_current 0 19] { }]"
    fail "the $kind of the two designs differ by name"
  }
  return [llength $release]
}

elaborate $release_dir release
yosys design -stash release
elaborate $current_dir current
yosys design -copy-from release -as release release

foreach kind {inputs outputs registers boxes} {
  set count($kind) [compare_inventory $kind]
}
puts "release equivalence: $count(inputs) inputs, $count(outputs) outputs,\
  $count(registers) registers and $count(boxes) black boxes match by name"

# proof
yosys equiv_make release current equiv
yosys hierarchy -top equiv

# every output, register and box input has to be one of the compared points
set points_file [file join $work_dir points.txt]
yosys tee -q -o $points_file select -list {t:$equiv} {%co:+[Y]} w:* %i
set points [lmap line [read_lines $points_file] {regsub {^[^/]*/} $line {}}]
foreach {kind label} {checked {outputs and box inputs} registers registers} {
  set names [lmap line [read_lines [file join $work_dir current.$kind]] {regsub {^[^/]*/} $line {}}]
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
  box input, are equal to $release_name"
