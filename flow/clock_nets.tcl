# clock network below a net
# Walks forward through buffers, inverters and clock gates, and returns the nets passed, each with
# its level, and the sink pins reached (register, latch and macro clock pins).
proc clock_network {root} {
    set nets [dict create $root 0]
    set sinks {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set level [dict get $nets $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set through ""
            if {[regexp {__(clk)?(buf|bufbuf|inv|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master] && $pin eq "A"} {
                set through [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
            } elseif {[regexp {__s?dlclkp_\d+$} $master] && $pin eq "CLK"} {
                set through GCLK
            }
            if {$through eq ""} {
                lappend sinks $iterm [expr {$level + 1}]
                continue
            }
            set next [[$inst findITerm $through] getNet]
            if {$next eq "NULL" || [dict exists $nets $next]} continue
            dict set nets $next [expr {$level + 1}]
            lappend queue $next
        }
    }
    return [list $nets $sinks]
}

proc root_net {switch} {
    global block
    [[$block findInst $switch.u_clock_out] findITerm Y] getNet
}

# mean arrival of scan_clk at the sinks of one tree
proc shift_insertion {switch} {
    lassign [clock_network [root_net $switch]] nets sinks
    set total 0.0
    set count 0
    foreach {iterm level} $sinks {
        set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} { error "shift balance: no timed sink under $switch" }
    expr {$total / $count}
}
