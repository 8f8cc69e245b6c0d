set corner $::env(CHECK_CORNER)
set limits $::env(CHECK_CLOCK_LIMITS)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]

# design
read_liberty $::env(CHECK_LIBERTY)
foreach lib [lsort [glob $::env(CHECK_VIEWS)/*.lib]] { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $design
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# arrivals
# Both ends of the skew are late arrivals of the rising edge, derated as the constraints set them, so
# the on-chip variation between early and late is not counted as skew.
set out [open $::env(CHECK_OUT) w]
set failures 0
foreach {name insertion_limit skew_limit} $limits {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        puts $out [format "%-13s %-9s no such clock" $corner $name]
        incr failures
        continue
    }
    set arrivals {}
    set macros 0
    set untimed 0
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr untimed
            continue
        }
        if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} { incr macros }
        lappend arrivals $arrival
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
        if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
    }
    if {![llength $arrivals]} {
        puts $out [format "%-13s %-9s no timed sink" $corner $name]
        incr failures
        continue
    }
    set minimum [lindex $earliest 0]
    set maximum [lindex $latest 0]
    set skew [expr {$maximum - $minimum}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set passed [expr {$maximum <= $insertion_limit && $skew <= $skew_limit && !$untimed}]
    if {!$passed} { incr failures }
    puts $out [format "%-13s %-9s %6d %6d %8.3f %8.3f %8.3f %8.3f %10s %7s %s" $corner $name [llength $arrivals] \
        $macros $minimum $mean $maximum $skew "$insertion_limit/$skew_limit" \
        [expr {$passed ? "within" : "over"}] [expr {$untimed ? "$untimed untimed" : ""}]]
    puts $out "    earliest [lindex $earliest 1], latest [lindex $latest 1]"
}
puts $out [expr {$failures ? "CLOCKS FAIL $corner: $failures clocks" : "CLOCKS PASS $corner"}]
close $out
