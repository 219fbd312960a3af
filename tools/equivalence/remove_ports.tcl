lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source r]
set text [read $channel]
close $channel

# port list
if {![regexp -indices "module $top *\\((\[^)\]*)\\);" $text -> header]} {
  puts stderr "$source: no module $top"
  exit 1
}
set names {}
foreach name [split [string range $text {*}$header] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set text [string replace $text {*}$header [join $names ",\n    "]]

# The removed ports stay as wires, so the assigns that drive them still parse.
foreach port $ports {
  if {[regsub "\n *output (\\\[\[0-9\]+:\[0-9\]+\\\] )?$port;" $text "\n wire \\1$port;" text] != 1} {
    puts stderr "$source: no output $port in $top"
    exit 1
  }
}

# Taps and endcaps have no pins and no liberty view.
regsub -all {\n *[A-Za-z0-9_]+ [^ \n]+ \(\);} $text "" text

set channel [open $target w]
puts -nonewline $channel $text
close $channel
