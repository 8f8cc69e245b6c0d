lassign $argv netlist copy top
set ports [lrange $argv 3 end]

set channel [open $netlist r]
set text [read $channel]
close $channel

if {![regexp -indices -line "^module\\s+$top\\s*\\(" $text header]} { error "module $top not found" }
set open [lindex $header 1]
set close [string first ");" $text $open]
set names [lmap name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ","] { string trim $name }]
foreach port $ports {
    if {$port ni $names} { error "$port is no port of $top" }
}
# the ports leave the header and their declarations become wires
set kept [lmap name $names { if {$name in $ports} continue; set name }]
set body [string range $text $close end]
foreach port $ports {
    if {![regsub -line "^(\\s*)output(\\s+(\\\[\[^\\\]\]+\\\]\\s*)?)$port\\s*;" $body "\\1wire\\2$port;" body]} {
        error "no output declaration of $port"
    }
}

set channel [open $copy w]
puts -nonewline $channel "[string range $text 0 $open][join $kept ",\n    "]$body"
close $channel
