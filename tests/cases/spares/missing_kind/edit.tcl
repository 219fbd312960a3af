lassign $argv input output
set channel [open $input]
set def [read $channel]
close $channel

# the first group's XOR2, and its pins
regexp {\n +- (spare_g\d+)_xor2_0 } $def -> group
regsub "\n +- ${group}_xor2_0 \[^;\]*;" $def "" def
regsub -all "\\( ${group}_xor2_0 \\w+ \\) ?" $def "" def
regexp {\nCOMPONENTS (\d+) ;} $def -> components
regsub {\nCOMPONENTS \d+ ;} $def "\nCOMPONENTS [expr {$components - 1}] ;" def

set channel [open $output w]
puts -nonewline $channel $def
close $channel
