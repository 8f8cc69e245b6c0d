set folder [lindex $argv 0]
set modes [lrange $argv 1 end]
if {![llength $modes]} { error "no mode given" }

set failures {}
set untimed {}
foreach mode $modes {
    set name $folder/constraint_findings_$mode.txt
    if {![file exists $name]} { error "$name is missing: the timing run of mode $mode did not finish" }
    set channel [open $name r]
    set endpoints {}
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] kind object
        if {$kind eq "endpoint"} {
            dict set endpoints $object 1
        } else {
            lappend failures "$mode: $kind $object"
        }
    }
    close $channel
    dict set untimed $mode $endpoints
}

# Each mode stops the clocks of the other, so an endpoint fails only if no mode times it. Every
# other gap fails in the mode that shows it.
set everywhere [dict keys [dict get $untimed [lindex $modes 0]]]
foreach mode [lrange $modes 1 end] {
    set everywhere [lmap object $everywhere { if {![dict exists [dict get $untimed $mode] $object]} continue; set object }]
}
foreach object $everywhere { lappend failures "every mode: unconstrained endpoint $object" }

foreach mode $modes {
    puts "$mode: [dict size [dict get $untimed $mode]] endpoints untimed in this mode alone"
}
if {[llength $failures]} {
    puts [join [lrange $failures 0 49] \n]
    if {[llength $failures] > 50} { puts "and [expr {[llength $failures] - 50}] more" }
    puts "constraints: FAIL, [llength $failures] gaps"
    exit 1
}
puts "constraints: PASS"
