set lefs [lassign $argv report session_dir spef_source rules_dir routed_netlist placed_netlist share_limit]
source scripts/handover_units.tcl
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
set problems {}
set result {}
set negative 0

proc problem {text} {
    global problems
    if {$text ni $problems} { lappend problems $text }
}

# kit files by their path under $PDK_ROOT, not by the build machine's
proc kit_path {path} {
    if {![info exists ::env(PDK_ROOT)] || $::env(PDK_ROOT) eq ""} { return $path }
    if {[string first $::env(PDK_ROOT)/ $path] != 0} { return $path }
    return "\$PDK_ROOT/[string range $path [string length $::env(PDK_ROOT)/] end]"
}

# RC rules of each corner, from the record that its extraction left beside the SPEF
set rules_lines {}
foreach corner $corners {
    if {$rules_dir eq ""} {
        lappend rules_lines [format "RC rules at %-13s not known, the SPEF was given" $corner]
        continue
    }
    set record $rules_dir/${design}_$corner.rules
    set rules ""
    if {[file readable $record]} {
        set channel [open $record r]
        set rules [kit_path [string trim [read $channel]]]
        close $channel
    }
    if {$rules eq ""} {
        problem "no record of the RC rules at $corner ($record)"
        set rules "not recorded"
    }
    lappend rules_lines [format "RC rules at %-13s %s" $corner $rules]
}

# sessions
# The sessions are those of the hand-over report, so both reports group the paths alike. A session
# that stops before its end line, or holds a line of another form, fails the report.
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        set file $session_dir/${corner}_$mode.txt
        if {![file exists $file]} {
            problem "no hold session for $session ($file)"
            continue
        }
        set channel [open $file r]
        set header [gets $channel]
        if {$header ne "corner $corner mode $mode"} { problem "$file starts with '$header'" }
        set ended 0
        while {[gets $channel line] >= 0} {
            set rest [lassign [split $line "\t"] kind]
            if {$ended} {
                problem "$file: line after the end: $line"
                continue
            }
            switch -- $kind {
                path {
                    if {[llength $rest] != 5} { problem "$file: unparsed line: $line" ; continue }
                    lassign $rest group state value start end
                    if {[dict exists $result $session path $group]} { problem "$file: $group twice" }
                    dict set result $session path $group [list $state $value $start $end]
                }
                exception {
                    if {[llength $rest] != 4} { problem "$file: unparsed line: $line" ; continue }
                    dict set result $session exception [lindex $rest 0] [lrange $rest 1 end]
                }
                join {
                    if {[llength $rest] != 8} { problem "$file: unparsed line: $line" ; continue }
                    dict set result $session join [lindex $rest 0] [lrange $rest 1 end]
                }
                unannotated - unmapped - joins {
                    set count [lindex $rest 0]
                    if {![string is integer -strict $count]} { problem "$file: unparsed line: $line" ; continue }
                    dict set result $session $kind $count
                    if {$kind ne "joins" && $count > 0} { problem "$session: $kind $count [lindex $rest 1]" }
                }
                tree - branch {
                    if {[llength $rest] < 2} { problem "$file: unparsed line: $line" }
                }
                unnamed {
                    lassign $rest slack start end
                    problem "$session: path between trees in no crossing or join, $slack ns, $start to $end"
                }
                error { problem "$session: [join $rest { }]" }
                end { set ended 1 }
                default { problem "$file: unparsed line: $line" }
            }
        }
        close $channel
        if {!$ended} { problem "$file ends early" }
    }
}

proc entry {session group} {
    global result
    if {![dict exists $result $session path $group]} { return {} }
    dict get $result $session path $group
}

# verdicts on the groups
# In shift scan_clk drives all three trees, so every crossing and every join path must be timed
# there. In the functional mode a crossing may instead be excepted as an asynchronous one.
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        if {![dict exists $result $session path]} continue
        dict for {group found} [dict get $result $session path] {
            lassign $found state value start end
            switch -- $state {
                timed {
                    if {![string is double -strict $value]} {
                        problem "$session: slack '$value' for $group"
                    } elseif {$value < 0} {
                        incr negative
                        problem "$session: hold slack $value ns on $group, $start to $end"
                    }
                }
                excepted {
                    if {![dict exists $result $session exception $value]} {
                        problem "$session: exception $value of $group is not listed"
                    } elseif {$mode eq "shift" && [regexp {^(cross|join)/} $group]} {
                        problem "$session: $group is excepted in shift"
                    }
                }
                closed {}
                untimed { problem "$session: $group has a path with no hold check and no exception, $start to $end" }
                none { problem "$session: $group has no path" }
                default { problem "$session: state '$state' for $group" }
            }
        }
        if {[lindex [entry $session overall/all] 0] ne "timed"} { problem "$session: no timed hold path overall" }
        foreach crossing $crossings {
            if {![llength [entry $session cross/[lindex $crossing 0]]]} {
                problem "$session: no result for crossing [lindex $crossing 0]"
            }
        }
        if {[dict exists $result $session join]} {
            foreach latch [dict keys [dict get $result $session join]] {
                foreach {kind text} $join_paths {
                    if {![llength [entry $session join/$latch/$kind]]} { problem "$session: no result for join $latch $kind" }
                }
            }
        }
    }
}

set lockups {}
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        if {[dict exists $result $session joins]} { lappend lockups [dict get $result $session joins] }
        set named [expr {[dict exists $result $session join] ? [dict size [dict get $result $session join]] : 0}]
        if {[dict exists $result $session joins] && $named != [dict get $result $session joins]} {
            problem "$session: $named joins named for [dict get $result $session joins] lockup latches"
        }
    }
}
if {[llength $lockups] != 6 || [lindex [lsort -integer $lockups] 0] == 0 || [llength [lsort -unique $lockups]] != 1} {
    problem "lockup latches per session: [join $lockups {, }]"
}

# the worst timed path of the groups that a pattern matches, as slack, group, start and end
proc worst_of {session pattern} {
    global result
    set best {}
    if {![dict exists $result $session path]} { return {} }
    dict for {group found} [dict get $result $session path] {
        if {![string match $pattern $group]} continue
        lassign $found state value start end
        if {$state ne "timed" || ![string is double -strict $value]} continue
        if {![llength $best] || $value < [lindex $best 0]} { set best [list $value $group $start $end] }
    }
    return $best
}

# a table cell for one session: the worst timed slack of the groups, else how they were left
proc slack_cell {session groups} {
    global result
    set slacks {}
    set states {}
    foreach group $groups {
        lassign [entry $session $group] state value
        if {$state eq ""} { set state missing }
        lappend states $state
        if {$state eq "timed" && [string is double -strict $value]} { lappend slacks $value }
    }
    if {[llength $slacks]} { return [format %.3f [tcl::mathfunc::min {*}$slacks]] }
    if {![llength $states]} { return - }
    join [lsort -unique $states] /
}

# cell sizes
set sizes {}
foreach lef $lefs {
    if {![file exists $lef]} {
        problem "no LEF $lef"
        continue
    }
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
    set cells {}
    if {![file exists $netlist]} {
        problem "no netlist $netlist"
        return $cells
    }
    set channel [open $netlist r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\S+)\s+(\\\S+|\S+)\s+\(} $line -> master name]} {
            if {$master in {module input output wire assign}} continue
            dict set cells [string trimleft $name \\] $master
        }
    }
    close $channel
    if {![dict size $cells]} { problem "no cells read from $netlist" }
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
        problem "no LEF size for $master ($name)"
        continue
    }
    if {[string match sky130_sram_* $master] || [regexp {__(tapvpwrvgnd|fill|decap)_} $master]} continue
    set area [dict get $sizes $master]
    set cell_area [expr {$cell_area + $area}]
    if {![string match hold* $name]} continue
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} { problem "hold repair cell $name is a $master" }
    if {[dict exists $placed $name]} { problem "hold repair cell $name was already placed" }
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
if {$share >= $share_limit} {
    problem [format "hold buffers take %.2f %% of the standard-cell area, the limit is under %s %%" $share $share_limit]
}

# report
set out [open $report w]
puts $out "Hold at the hand-over of the routed netlist, propagated clocks, worst slack in ns"
puts $out "netlist $routed_netlist"
puts $out "parasitics $spef_source"
foreach line $rules_lines { puts $out $line }
puts $out "sessions $session_dir, shared with the hand-over report"
puts $out ""
puts $out [format "%-13s %-6s %8s %8s %-36s %8s %-20s %s" corner mode overall cross "worst crossing" joins "worst join" unannotated]
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        if {![dict exists $result $session]} {
            puts $out [format "%-13s %-6s %s" $corner $mode "not run"]
            continue
        }
        set overall [lindex [worst_of $session overall/all] 0]
        lassign [worst_of $session cross/*] cross crossing
        lassign [worst_of $session join/*] joined join
        set crossing [string range $crossing 6 end]
        set join [string map {join/ {} / :} $join]
        if {$overall eq ""} { set overall - }
        if {$crossing eq ""} {
            set cross -
            set crossing [slack_cell $session [lmap crossing $crossings { string cat cross/[lindex $crossing 0] }]]
        }
        if {$join eq ""} { lassign {- "none timed"} joined join }
        set annotation [expr {[dict exists $result $session unannotated] ? [dict get $result $session unannotated] : "?"}]
        puts $out [format "%-13s %-6s %8s %8s %-36s %8s %-20s %s" $corner $mode $overall $cross $crossing \
            $joined $join $annotation]
    }
}

puts $out "\nA crossing is a path from the launching registers of a unit into the registers of another tree,"
puts $out "and a join is a scan path into a lockup latch, out of it, or out of the flop after it. Every other"
puts $out "path between trees fails the report. The functional constraints make hold between the"
puts $out "asynchronous clocks false, so func excepts the crossings. In shift scan_clk drives all three trees."

puts $out "\nworst paths"
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        foreach {kind pattern} {overall overall/all cross cross/*} {
            set worst [worst_of $session $pattern]
            if {![llength $worst]} continue
            lassign $worst slack group start end
            puts $out [format "%-13s %-6s %-8s %8s %s -> %s" $corner $mode $kind $slack $start $end]
        }
    }
}

# crossings by the trees they join, and joins by latch, one column per session
proc session_header {label width} {
    global corners modes out
    puts -nonewline $out [format "%-*s" $width $label]
    foreach corner $corners { foreach mode $modes { puts -nonewline $out [format " %12s" [string range $corner 0 1]_$mode] } }
    puts $out ""
}

proc session_row {label width groups} {
    global corners modes out
    puts -nonewline $out [format "%-*s" $width $label]
    foreach corner $corners {
        foreach mode $modes { puts -nonewline $out [format " %12s" [slack_cell "$corner $mode" $groups]] }
    }
    puts $out ""
}

puts $out "\nbetween trees (launch>capture), worst of the crossings of each pair"
session_header pair 17
foreach from $trees {
    foreach to $trees {
        if {$from eq $to} continue
        set groups {}
        foreach crossing $crossings {
            lassign $crossing name launch capture
            if {$launch eq $from && $capture eq $to} { lappend groups cross/$name }
        }
        session_row $from>$to 17 $groups
    }
}

puts $out "\ncrossings"
session_header crossing 36
foreach crossing $crossings { session_row [lindex $crossing 0] 36 [list cross/[lindex $crossing 0]] }

puts $out "\nchain joins: into the lockup latch, out of it, out of the flop after it"
set latches {}
foreach corner $corners {
    foreach mode $modes {
        if {[dict exists $result "$corner $mode" join]} {
            set latches [lsort -unique [concat $latches [dict keys [dict get $result "$corner $mode" join]]]]
        }
    }
}
session_header join 22
foreach latch $latches {
    foreach {kind text} $join_paths { session_row $latch:$kind 22 [list join/$latch/$kind] }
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
