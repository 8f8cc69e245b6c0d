set lefs [lassign $argv report session_dir spef_source routed_netlist placed_netlist share_limit]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
set pairs {core_clk>mod_clk core_clk>fab_clk mod_clk>core_clk mod_clk>fab_clk fab_clk>core_clk fab_clk>mod_clk}
set problems {}

# sessions
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        set file $session_dir/${corner}_$mode.txt
        if {![file exists $file]} {
            lappend problems "no hold session for $session ($file)"
            continue
        }
        set channel [open $file r]
        set header [gets $channel]
        if {$header ne "corner $corner mode $mode"} { lappend problems "$file starts with '$header'" }
        while {[gets $channel line] >= 0} {
            set fields [split $line "\t"]
            if {[llength $fields] == 5} {
                lassign $fields kind name slack start end
                dict set result $session $kind $name [list $slack $start $end]
            } elseif {[regexp {^unannotated (\d+) (.*)$} $line -> count detail]} {
                dict set result $session unannotated [list $count $detail]
                if {$count > 0} { lappend problems "$session: $count drivers without parasitics" }
            } elseif {[regexp {^(unmapped|joins) (\d+)$} $line -> kind count]} {
                dict set result $session $kind $count
            } elseif {[regexp {^error (.*)$} $line -> message]} {
                lappend problems "$session: $message"
            } else {
                lappend problems "$file: unparsed line: $line"
            }
        }
        close $channel
        if {![dict exists $result $session joins]} { lappend problems "$file ends early" }
    }
}

proc entry {session kind name} {
    global result
    if {![dict exists $result $session $kind $name]} { return {} }
    dict get $result $session $kind $name
}

proc worst_of {session kind} {
    global result
    set best {}
    if {![dict exists $result $session $kind]} { return {} }
    dict for {name value} [dict get $result $session $kind] {
        set slack [lindex $value 0]
        if {$slack eq "none"} continue
        if {![llength $best] || $slack < [lindex $best 1]} { set best [list $name $slack] }
    }
    return $best
}

# verdicts on slack
set negative 0
set lockups {}
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        if {![dict exists $result $session]} continue
        foreach kind {overall cross join} {
            if {![dict exists $result $session $kind]} {
                lappend problems "$session: no $kind result"
                continue
            }
            dict for {name value} [dict get $result $session $kind] {
                set slack [lindex $value 0]
                if {$slack eq "none"} {
                    # only the shift mode times the scan paths through the joins
                    if {$kind eq "overall" || ($kind eq "join" && $mode eq "shift")} {
                        lappend problems "$session: no timed hold path for $kind $name"
                    }
                    continue
                }
                if {![string is double -strict $slack]} {
                    lappend problems "$session: slack '$slack' for $kind $name"
                } elseif {$slack < 0} {
                    incr negative
                    lappend problems "$session: hold slack $slack ns on $kind $name, [lindex $value 1] to [lindex $value 2]"
                }
            }
        }
        if {[dict exists $result $session joins]} { lappend lockups [dict get $result $session joins] }
        if {$mode eq "shift" && ![llength [worst_of $session cross]]} {
            lappend problems "$session: no hold path between the trees, although the chain joins cross them"
        }
    }
}
if {![llength $lockups] || [lindex [lsort -integer $lockups] 0] == 0 || [llength [lsort -unique $lockups]] != 1} {
    lappend problems "lockup latches per session: $lockups"
}

# cell sizes
set sizes {}
foreach lef $lefs {
    set channel [open $lef r]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
            set macro ""
        }
    }
    close $channel
}

proc read_cells {netlist} {
    global problems
    set cells {}
    set channel [open $netlist r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\S+)\s+(\\\S+|\S+)\s+\(} $line -> master name]} {
            if {$master in {module input output wire assign}} continue
            dict set cells [string trimleft $name \\] $master
        }
    }
    close $channel
    if {![dict size $cells]} { lappend problems "no cells read from $netlist" }
    return $cells
}

# hold buffers
# Hold repair names its cells hold*. Each must be a buffer or delay cell that the placed netlist lacks.
set routed [read_cells $routed_netlist]
set placed [read_cells $placed_netlist]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
dict for {name master} $routed {
    if {![dict exists $sizes $master]} {
        lappend problems "no LEF size for $master ($name)"
        continue
    }
    if {[string match sky130_sram_* $master] || [regexp {__(tapvpwrvgnd|fill|decap)_} $master]} continue
    set area [dict get $sizes $master]
    set cell_area [expr {$cell_area + $area}]
    if {![string match hold* $name]} continue
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
        lappend problems "hold repair cell $name is a $master"
    }
    if {[dict exists $placed $name]} { lappend problems "hold repair cell $name was already placed" }
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
if {$share >= $share_limit} {
    lappend problems [format "hold buffers take %.2f %% of the standard-cell area, the limit is under %s %%" $share $share_limit]
}

# report
set out [open $report w]
puts $out "Hold at the hand-over of the routed netlist, propagated clocks, worst slack in ns"
puts $out "netlist $routed_netlist"
puts $out "parasitics $spef_source"
puts $out ""
puts $out [format "%-13s %-6s %8s %8s %-17s %8s %-28s %s" corner mode overall cross "worst pair" joins "worst join" unannotated]
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        if {![dict exists $result $session]} {
            puts $out [format "%-13s %-6s %s" $corner $mode "not run"]
            continue
        }
        set overall [lindex [entry $session overall all] 0]
        lassign [worst_of $session cross] pair cross
        lassign [worst_of $session join] join joined
        if {$pair eq ""} { set pair "none timed" ; set cross - }
        if {$join eq ""} { set join "none timed" ; set joined - }
        set annotation [expr {[dict exists $result $session unannotated] ? [lindex [dict get $result $session unannotated] 0] : "?"}]
        puts $out [format "%-13s %-6s %8s %8s %-17s %8s %-28s %s" $corner $mode $overall $cross $pair $joined $join $annotation]
    }
}

puts $out "\nThe cross column is the worst slack between two trees, and the joins column the worst at a chain"
puts $out "join. The functional constraints make hold between the asynchronous clocks false, so func times"
puts $out "no path between trees. In shift scan_clk drives all three trees."

puts $out "\nworst paths"
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        lassign [worst_of $session cross] pair
        foreach {kind name} [list overall all cross $pair] {
            if {$name eq "" || [entry $session $kind $name] eq ""} continue
            lassign [entry $session $kind $name] slack start end
            puts $out [format "%-13s %-6s %-8s %8s %s -> %s" $corner $mode $kind $slack $start $end]
        }
    }
}

puts $out "\nbetween trees (launch>capture)"
puts -nonewline $out [format "%-17s" pair]
foreach corner $corners { foreach mode $modes { puts -nonewline $out [format " %12s" [string range $corner 0 1]_$mode] } }
puts $out ""
foreach pair $pairs {
    puts -nonewline $out [format "%-17s" $pair]
    foreach corner $corners {
        foreach mode $modes { puts -nonewline $out [format " %12s" [lindex [entry "$corner $mode" cross $pair] 0]] }
    }
    puts $out ""
}

puts $out "\nchain joins: into the lockup latch, out of it, out of the flop after it"
set join_names {}
foreach corner $corners {
    foreach mode $modes {
        if {[dict exists $result "$corner $mode" join]} {
            set join_names [lsort -unique [concat $join_names [dict keys [dict get $result "$corner $mode" join]]]]
        }
    }
}
puts -nonewline $out [format "%-22s" join]
foreach corner $corners { foreach mode $modes { puts -nonewline $out [format " %12s" [string range $corner 0 1]_$mode] } }
puts $out ""
foreach name $join_names {
    puts -nonewline $out [format "%-22s" $name]
    foreach corner $corners {
        foreach mode $modes { puts -nonewline $out [format " %12s" [lindex [entry "$corner $mode" join $name] 0]] }
    }
    puts $out ""
}

puts $out "\nhold buffers"
puts $out [format "cells named hold*        %d" $hold_count]
puts $out [format "their area               %.1f um2" $hold_area]
puts $out [format "standard-cell area       %.1f um2 (without macros, taps and fill)" $cell_area]
puts $out [format "share                    %.2f %% (limit under %s %%)" $share $share_limit]
foreach master [lsort [dict keys $hold_masters]] { puts $out [format "  %-34s %d" $master [dict get $hold_masters $master]] }

puts $out ""
foreach problem $problems { puts $out "FAIL $problem" }
if {[llength $problems]} {
    puts $out "HOLD REPORT FAIL: [llength $problems] findings, $negative negative slacks"
} else {
    puts $out "HOLD REPORT PASS"
}
close $out

set channel [open $report r]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $problems] ? 1 : 0}]
