# Writes the die and the signal pins of a DEF as Tcl lists in um, for a layout that must keep them:
# VARIABLE_die holds the die box, VARIABLE each pin's name, layer, box and placement status.
# tclsh scripts/def_pins.tcl DEF OUT VARIABLE TITLE
if {$argc != 4} {
    puts stderr "usage: tclsh scripts/def_pins.tcl DEF OUT VARIABLE TITLE"
    exit 2
}
lassign $argv def_path out_path variable title

set file [open $def_path]
set text [read $file]
close $file

if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} { error "def_pins: no UNITS in $def_path" }
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> left bottom right top]} {
    error "def_pins: no rectangular DIEAREA in $def_path"
}
set die {}
foreach value [list $left $bottom $right $top] { lappend die [format %.3f [expr {double($value) / $dbu}]] }
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} { error "def_pins: no PINS section in $def_path" }
if {![regexp {^\nPINS (\d+) ;} [string range $text $start end] -> declared]} { error "def_pins: no pin count in $def_path" }

# one entry a pin, each starting with a dash
set pins {}
set count 0
foreach entry [lrange [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01] 1 end] {
    incr count
    if {![regexp {^(\S+) } $entry -> name]} { error "def_pins: unparsed pin entry: $entry" }
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {[regexp -all {\+ PORT} $entry] > 1} { error "def_pins: $name has more than one port" }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer left bottom right top]} {
        error "def_pins: $name has no layer shape"
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> status x y]} { error "def_pins: $name is not placed in N" }
    set box {}
    foreach {offset origin} [list $left $x $bottom $y $right $x $top $y] {
        lappend box [format %.3f [expr {double($origin + $offset) / $dbu}]]
    }
    lappend pins [list $name $layer {*}$box $status]
}
if {$count != $declared} { error "def_pins: $declared pins declared, $count read" }
if {[llength $pins] == 0} { error "def_pins: no signal pin in $def_path" }

set out [open $out_path w]
puts $out "# $title, written by scripts/def_pins.tcl"
puts $out "set ${variable}_die \{$die\}"
puts $out "set $variable \{"
foreach pin $pins { puts $out "    $pin" }
puts $out "\}"
close $out
puts "def_pins: [llength $pins] signal pins of $def_path in $out_path"
