source flow/open.tcl
source flow/clock_nets.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set out $build/$stage

read_db $out/$design.odb
set ::clock_tree_built 1
read_sdc [dict get $modes $mode]
source $platform/setRC.tcl
# The routed stages are extracted with the slow rules of the ECO stage, as the report is at ss.
switch $stage {
    7_route_global {
        estimate_parasitics -global_routing
        set parasitics "global route estimate"
    }
    8_route - 9_eco {
        extract_for_timing $rc_rules_slow $out/clocks_$mode.spef
        set parasitics "extracted with [file tail $rc_rules_slow]"
    }
    default {
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
}
set block [ord::get_db_block]

# arrival of the rising clock edge at every sink of each tree, ss_100C_1v60, late and derated
proc sink_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set report [open $out/clocks_$mode.txt w]
puts $report "mode $mode, stage $stage, corner ss_100C_1v60, parasitics $parasitics, late arrival of the rising edge at each sink"
puts $report [format "%-9s %-9s %6s %8s %8s %8s %8s %6s %17s %10s %10s" clock tree sinks min mean max skew levels "macros min/max" limit verdict]
set deepest {}
foreach {functional switch} $clock_roots {
    set clock [expr {$mode eq "shift" ? "scan_clk" : $functional}]
    lassign [clock_network [root_net $switch]] nets sinks
    set arrivals {}
    set macro_arrivals {}
    set levels 0
    foreach {iterm level} $sinks {
        set pin [get_pins [sink_name $iterm]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} continue
        lappend arrivals $arrival
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_arrivals $arrival }
        set levels [expr {max($levels, $level)}]
        if {![dict exists $deepest $functional] || $arrival > [lindex [dict get $deepest $functional] 0]} {
            dict set deepest $functional [list $arrival [sink_name $iterm]]
        }
    }
    if {![llength $arrivals]} { error "clock report: no timed sink under $switch" }
    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$maximum - $minimum}]
    if {$mode eq "shift"} {
        set limit - ; set verdict -
    } else {
        lassign [dict get $clock_limits $clock] insertion_limit skew_limit
        set limit "$insertion_limit/$skew_limit"
        set verdict [expr {$maximum <= $insertion_limit && $skew <= $skew_limit ? "within" : "over"}]
    }
    if {[llength $arrivals] != [llength $sinks] / 2} {
        set verdict "$verdict, [expr {[llength $sinks] / 2 - [llength $arrivals]}] untimed"
    }
    set macro_range [expr {[llength $macro_arrivals] ? [format "%d: %.3f/%.3f" [llength $macro_arrivals] \
        [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]] : "none"}]
    puts $report [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f %6d %17s %10s %10s" $clock $functional \
        [llength $arrivals] $minimum $mean $maximum $skew $levels $macro_range $limit $verdict]
}

puts $report "\nlatest sink of each tree"
dict for {tree entry} $deepest { puts $report [format "%-9s %8.3f %s" $tree {*}$entry] }
close $report

file delete $out/clock_paths_$mode.txt
foreach {tree entry} $deepest {
    report_checks -to [get_pins [lindex $entry 1]] -path_delay max_rise -format full_clock_expanded -unconstrained \
        -digits 3 >> $out/clock_paths_$mode.txt
}
