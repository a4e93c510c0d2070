#!/usr/bin/env tclsh
# Copy of a flat netlist whose named output ports become internal wires

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh scripts/drop_ports.tcl IN.v OUT.v PORT.."
    exit 1
}
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the first module, up to its closing parenthesis
if {![regexp -indices {module\s+\S+\s*\(([^)]*)\)\s*;} $text -> list]} {
    puts stderr "drop_ports: no module header in $source"
    exit 1
}
set header [string range $text {*}$list]
foreach port $ports {
    set names [lmap name [split $header ,] { string trim $name }]
    if {$port ni $names} {
        puts stderr "drop_ports: $port is not a port of $source"
        exit 1
    }
    set header [join [lsearch -all -inline -not -exact $names $port] {, }]
}
set text [string replace $text {*}$list $header]

# Its declaration becomes a wire, so the drivers stay and nothing outside reads it
foreach port $ports {
    set pattern "\\n(\\s*)output(\\s+\\\[\[^\\\]\]+\\\])?\\s+[string map {[ \\[ ] \\]} $port]\\s*;"
    if {[regsub $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
        puts stderr "drop_ports: no output declaration of $port in $source"
        exit 1
    }
}

set channel [open $target.part w]
puts -nonewline $channel $text
close $channel
file rename -force $target.part $target
