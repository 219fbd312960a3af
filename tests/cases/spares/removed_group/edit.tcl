lassign $argv input output
set channel [open $input]
set def [read $channel]
close $channel

# the group nearest the middle of the die, with its cells, tie nets and pins
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> x1 y1 x2 y2
set middle_x [expr {($x1 + $x2) / 2.0}]
set middle_y [expr {($y1 + $y2) / 2.0}]
set nearest ""
foreach {-> group x y} [regexp -all -inline {\n +- (spare_g\d+)_\w+ \S+ \+ \w+ \( (-?\d+) (-?\d+) \)} $def] {
  set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set removed $group
  }
}
set cells [regsub -all "\n +- ${removed}_\\w+ \[^;\]*;" $def "" def]
set nets [regsub -all "\n +- ${removed}_(low|high) \[^;\]*;" $def "" def]
regsub -all "\\( ${removed}_\\w+ \\w+ \\) ?" $def "" def
regexp {\nCOMPONENTS (\d+) ;} $def -> components
regsub {\nCOMPONENTS \d+ ;} $def "\nCOMPONENTS [expr {$components - $cells}] ;" def
regexp {\nNETS (\d+) ;} $def -> net_count
regsub {\nNETS \d+ ;} $def "\nNETS [expr {$net_count - $nets}] ;" def
puts "removed $removed: $cells cells, $nets nets"

set channel [open $output w]
puts -nonewline $channel $def
close $channel
