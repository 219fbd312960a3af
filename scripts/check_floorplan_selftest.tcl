set check_command $::env(CHECK_COMMAND)
set work $::env(SELFTEST_DIR)
set cases [lsort [glob -nocomplain tests/cases/floorplan/*.tcl]]
if {[llength $cases] == 0} {
  puts "no cases in tests/cases/floorplan"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc run_check {inputs} {
  global check_command
  dict for {name path} $inputs {
    set ::env($name) $path
  }
  set status [catch {exec {*}$check_command scripts/check_floorplan.tcl 2>@1} output]
  return [list $status $output]
}

# unedited inputs
set originals [dict create]
set texts [dict create]
foreach {name variable} {PLACED_DEF placed START_DEF start FLOW_SETTINGS settings} {
  dict set originals $name $::env($name)
  dict set texts $variable [read_text $::env($name)]
}
lassign [run_check $originals] baseline_status baseline_output
puts "unedited inputs: check [expr {$baseline_status ? "fails" : "passes"}]"

# A case counts as caught only when the check fails with the case's own message,
# which the unedited inputs must not produce.
set caught 0
foreach case $cases {
  set name [file rootname [file tail $case]]
  set sandbox [interp create]
  dict for {variable text} $texts {
    $sandbox eval [list set $variable $text]
  }
  $sandbox eval {set missing {}}
  if {[catch {$sandbox eval [list source $case]} message]} {
    puts "$name: the case does not apply: $message"
    interp delete $sandbox
    continue
  }

  file mkdir $work/$name
  set inputs $originals
  set edited [$sandbox eval {set missing}]
  foreach {input variable suffix} {PLACED_DEF placed .def START_DEF start .def FLOW_SETTINGS settings .tcl} {
    set text [$sandbox eval [list set $variable]]
    if {$text ne [dict get $texts $variable]} {
      write_text $work/$name/$variable$suffix $text
      dict set inputs $input $work/$name/$variable$suffix
      lappend edited $input
    }
  }
  foreach input [$sandbox eval {set missing}] {
    dict set inputs $input $work/$name/missing
  }
  set expect [$sandbox eval {set expect}]
  interp delete $sandbox
  if {[llength $edited] == 0} {
    puts "$name: the case changed no input"
    continue
  }

  lassign [run_check $inputs] status output
  write_text $work/$name/check.log $output
  if {$status != 0 && [regexp -line -- $expect $output line] && ![regexp -line -- $expect $baseline_output]} {
    puts "$name: caught: $line"
    incr caught
  } else {
    puts "$name: NOT caught (exit [expr {$status ? "non-zero" : 0}], see $work/$name/check.log)"
  }
}

puts "$caught of [llength $cases] bad inputs caught"
exit [expr {$caught == [llength $cases] ? 0 : 1}]
