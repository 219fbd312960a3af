set expect {^FAIL scan: chain \d+ has 0 next links after \S+}
set nets [string first "\nNETS " $placed]
regexp -start $nets -indices {\n +- \S+ [^;]*?(\( \S+ SI \) )} $placed -> connection
set placed [string replace $placed {*}$connection ""]
