set lefs [lassign $argv report session_dir layout_build routed_netlist placed_netlist commit spef_source rules_dir share_limit]
source scripts/handover_units.tcl
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
set problems {}
set session_files {}
set result {}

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

# sessions
# Each line of a session report is one finding, tab-separated, and a report that stops before its
# end line, or holds a line of another form, fails the hand-over.
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        set file $session_dir/${corner}_$mode.txt
        if {![file exists $file]} {
            problem "no session report for $session ($file)"
            continue
        }
        lappend session_files $file
        set channel [open $file r]
        set header [gets $channel]
        if {$header ne "corner $corner mode $mode"} { problem "$file starts with '$header'" }
        set ended 0
        while {[gets $channel line] >= 0} {
            set fields [split $line "\t"]
            set rest [lassign $fields kind]
            if {$ended} {
                problem "$file: line after the end: $line"
                continue
            }
            switch -- $kind {
                path {
                    if {[llength $rest] != 5} { problem "$file: path line not understood: $line" ; continue }
                    lassign $rest group state value start end
                    if {[dict exists $result $session path $group]} { problem "$file: $group twice" }
                    dict set result $session path $group [list $state $value $start $end]
                }
                exception {
                    if {[llength $rest] != 4} { problem "$file: exception line not understood: $line" ; continue }
                    lassign $rest index place text reason
                    dict set result $session exception $index [list $place $text $reason]
                }
                join {
                    if {[llength $rest] != 8} { problem "$file: join line not understood: $line" ; continue }
                    dict set result $session join [lindex $rest 0] [lrange $rest 1 end]
                }
                unannotated - unmapped - joins {
                    set count [lindex $rest 0]
                    if {![string is integer -strict $count]} { problem "$file: $kind count '$count'" ; continue }
                    dict set result $session $kind $count
                    if {$kind ne "joins" && $count > 0} { problem "$session: $kind $count ([lindex $rest 1])" }
                }
                tree {
                    if {[llength $rest] != 5} { problem "$file: tree line not understood: $line" ; continue }
                    dict set result $session tree [lindex $rest 0] [lrange $rest 1 end]
                }
                branch {
                    dict set result $session branch [lindex $rest 0] [lrange $rest 1 end]
                }
                unnamed {
                    lassign $rest slack start end
                    problem "$session: path between trees in no group, $slack ns, $start to $end"
                }
                error { problem "$session: [join $rest { }]" }
                end { set ended 1 }
                default { problem "$file: line not understood: $line" }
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

# Slack or state of one group in one mode at the three corners, as one table cell. The state must be
# the same at every corner, since the constraints and the case analysis are.
proc cell {mode group} {
    global corners result
    set states {}
    set values {}
    foreach corner $corners {
        set found [entry "$corner $mode" $group]
        if {![llength $found]} {
            problem "$corner $mode: no result for $group"
            lappend states missing
            lappend values ?
            continue
        }
        lassign $found state value start end
        lappend states $state
        switch -- $state {
            timed {
                if {![string is double -strict $value]} {
                    problem "$corner $mode: slack '$value' for $group"
                } elseif {$value < 0} {
                    problem "$corner $mode: hold slack $value ns on $group, $start to $end"
                }
                lappend values $value
            }
            excepted {
                if {![dict exists $result "$corner $mode" exception $value]} {
                    problem "$corner $mode: exception $value of $group is not listed"
                    lappend values "excepted, ?"
                    continue
                }
                set exception [lindex [dict get $result "$corner $mode" exception $value] 0]
                lappend values "excepted, ``[file tail [lindex [split $exception :] 0]]`` line [lindex [split $exception :] 1]"
            }
            closed { lappend values "closed, ``[lindex [split $value /] end]``" }
            untimed {
                problem "$corner $mode: $group has a path with no hold check and no exception, $start to $end"
                lappend values "not timed"
            }
            none {
                problem "$corner $mode: $group has no path"
                lappend values "no path"
            }
            default {
                problem "$corner $mode: state '$state' for $group"
                lappend values ?
            }
        }
    }
    if {[llength [lsort -unique $states]] != 1} {
        problem "$mode: $group is [join $states {, }] at the three corners"
        return [join $values " / "]
    }
    if {[lindex $states 0] eq "timed"} { return [join $values " / "] }
    if {[llength [lsort -unique $values]] != 1} { problem "$mode: $group reads [join $values {, }] at the three corners" }
    lindex $values 0
}

# the worst timed slack of a group over corners and modes, with its session and path
proc worst_of {groups} {
    global corners modes
    set best {}
    foreach group $groups {
        foreach mode $modes {
            foreach corner $corners {
                lassign [entry "$corner $mode" $group] state value start end
                if {$state ne "timed" || ![string is double -strict $value]} continue
                if {![llength $best] || $value < [lindex $best 0]} {
                    set best [list $value $corner $mode $group $start $end]
                }
            }
        }
    }
    return $best
}

proc worst_in {session prefix} {
    global result
    set best {}
    if {![dict exists $result $session path]} { return none }
    dict for {group found} [dict get $result $session path] {
        if {![string match $prefix* $group]} continue
        lassign $found state value
        if {$state ne "timed" || ![string is double -strict $value]} continue
        if {$best eq "" || $value < $best} { set best $value }
    }
    expr {$best eq "" ? "none" : $best}
}

# RST simple table with a caption
proc table {caption header rows} {
    set widths [lmap column $header { string length $column }]
    foreach row $rows {
        if {[llength $row] != [llength $header]} { problem "table '$caption': row of [llength $row] cells" }
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule "   [join [lmap width $widths { string repeat = $width }] {  }]"
    set lines [list ".. table:: $caption" "" $rule]
    foreach line [concat [list $header] [list RULE] $rows] {
        if {$line eq "RULE"} {
            lappend lines $rule
            continue
        }
        set text "  "
        foreach cell $line width $widths {
            if {$cell eq ""} { set cell none }
            append text " " [format "%-*s" $width $cell] " "
        }
        lappend lines [string trimright $text]
    }
    lappend lines $rule ""
    join $lines "\n"
}

proc literal {name} { return "``$name``" }

# exceptions that a group of the tables names
set exception_rows {}
foreach mode $modes {
    set seen {}
    foreach corner $corners {
        set session "$corner $mode"
        if {![dict exists $result $session path]} continue
        dict for {group found} [dict get $result $session path] {
            lassign $found state value
            if {$state ne "excepted"} continue
            if {![dict exists $result $session exception $value]} {
                problem "$session: exception $value of $group is not listed"
                continue
            }
            lassign [dict get $result $session exception $value] place text reason
            if {[dict exists $seen $place] && [dict get $seen $place] ne [list $text $reason]} {
                problem "$mode: $place reads differently in two sessions"
            }
            dict set seen $place [list $text $reason]
        }
    }
    foreach place [lsort -dictionary [dict keys $seen]] {
        lassign [dict get $seen $place] text reason
        lappend exception_rows [list $mode "[literal [file tail [lindex [split $place :] 0]]] line [lindex [split $place :] 1]" \
            [literal $text] $reason]
    }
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

# shift balance in the flow
# The clock tree stage logs the buffers on each scan_clk branch and each tree's mean shift insertion
# delay after its delay cells, and the routed stage's clock report gives the means after routing.
proc recorded_digest {record file} {
    if {![file exists $record]} { return "" }
    set channel [open $record r]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp {^([0-9a-f]{64})\s+(\S+)$} $line -> digest name] && $name eq $file} { return $digest }
    }
    return ""
}

# The method is described from the current script, which may have changed since the trees were built.
set stage_record $layout_build/6_cts/inputs.sha256
set recorded [recorded_digest $stage_record flow/clock_shift.tcl]
set script_note ""
if {$recorded eq ""} {
    problem "$stage_record records no digest of flow/clock_shift.tcl"
} elseif {$recorded ne [lindex [exec sha256sum flow/clock_shift.tcl] 0]} {
    set script_note "``flow/clock_shift.tcl`` has changed since the layout's clock tree stage, so the method above is that of the current script, and the script that built these trees may differ from it."
    puts "NOTE flow/clock_shift.tcl differs from the one recorded in $stage_record"
}

# The spacing and tolerance are quoted only where the settings are those that built the trees.
set settings_note "``flow/settings.tcl`` has changed since the layout's clock tree stage, so its branch spacing and balance tolerance are not quoted here."
if {[recorded_digest $stage_record flow/settings.tcl] eq [lindex [exec sha256sum flow/settings.tcl] 0]} {
    set channel [open flow/settings.tcl r]
    set text [read $channel]
    close $channel
    if {[regexp -line {^set scan_clock_spacing ([\d.]+)$} $text -> spacing]
            && [regexp -line {^set shift_balance_tolerance ([\d.]+)$} $text -> tolerance]
            && [regexp -line {^set shift_hold_margin ([\d.]+)$} $text -> margin]} {
        set settings_note "The settings of the layout (``flow/settings.tcl``) give a branch spacing of $spacing um, a balance tolerance of $tolerance ns and a shift hold margin of $margin ns."
    } else {
        problem "flow/settings.tcl gives no scan_clock_spacing, shift_balance_tolerance or shift_hold_margin"
    }
}

set balance {}
set balance_log $layout_build/6_cts/clock_shift.log
if {[file exists $balance_log]} {
    set channel [open $balance_log r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^shift balance: (\d+) buffers toward (\S+)$} $line -> count switch]} {
            dict set balance $switch buffers $count
        } elseif {[regexp {^shift balance: (\S+) ([\d.]+) ns against ([\d.]+) ns$} $line -> switch mean target]} {
            dict set balance $switch mean $mean
            dict set balance $switch target $target
        } elseif {[string match "shift balance:*" $line]} {
            problem "$balance_log: line not understood: $line"
        }
    }
    close $channel
} else {
    problem "no clock tree log $balance_log"
}

set routed_means {}
set routed_report $layout_build/9_eco/clocks_shift.txt
if {[file exists $routed_report]} {
    set channel [open $routed_report r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^scan_clk\s+(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s} $line -> tree sinks minimum mean maximum]} {
            dict set routed_means $tree [list $sinks $minimum $mean $maximum]
        }
    }
    close $channel
} else {
    problem "no routed clock report $routed_report"
}

set shift_rows {}
set spreads {}
foreach {tree switch} $clock_switches {
    foreach key {buffers mean target} {
        if {![dict exists $balance $switch $key]} { problem "$balance_log gives no $key for $switch" }
    }
    if {![dict exists $routed_means $tree]} { problem "$routed_report gives no shift arrival for $tree" }
    set branch ?
    set arrivals {}
    foreach corner $corners {
        set session "$corner shift"
        if {![dict exists $result $session tree $tree]} {
            problem "$session: no shift arrival for $tree"
            lappend arrivals ?
            continue
        }
        lassign [dict get $result $session tree $tree] sinks minimum mean maximum
        lappend arrivals $mean
        dict lappend spreads $corner $tree $minimum $mean $maximum
        if {[dict exists $result $session branch $tree]} {
            set cells {}
            foreach cell [dict get $result $session branch $tree] { dict incr cells $cell }
            set text [join [lmap {cell count} $cells { string cat "$count $cell" }] ", "]
            if {$branch ne "?" && $branch ne $text} { problem "$session: the scan branch of $tree reads '$text', not '$branch'" }
            set branch $text
        } else {
            problem "$session: no scan branch for $tree"
        }
    }
    set at_cts [expr {[dict exists $balance $switch mean] ? "[dict get $balance $switch mean] ([dict get $balance $switch target])" : "?"}]
    set flow_mean [expr {[dict exists $routed_means $tree] ? [lindex [dict get $routed_means $tree] 2] : "?"}]
    lappend shift_rows [list $tree $branch $at_cts $flow_mean [join $arrivals " / "]]
}

set spread_rows {}
foreach corner $corners {
    if {![dict exists $spreads $corner] || [llength [dict get $spreads $corner]] != 12} {
        lappend spread_rows [list $corner ? ?]
        continue
    }
    set minima {}
    set means {}
    set maxima {}
    foreach {tree minimum mean maximum} [dict get $spreads $corner] {
        lappend minima $minimum
        lappend means $mean
        lappend maxima $maximum
    }
    lappend spread_rows [list $corner \
        [format %.3f [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]] \
        [format %.3f [expr {[tcl::mathfunc::max {*}$maxima] - [tcl::mathfunc::min {*}$minima]}]]]
}
if {[dict size $routed_means] == 3} {
    set flow_means [lmap {tree values} $routed_means { lindex $values 2 }]
    set flow_spread [format %.3f [expr {[tcl::mathfunc::max {*}$flow_means] - [tcl::mathfunc::min {*}$flow_means]}]]
} else {
    set flow_spread ?
}

# joins
set join_names {}
set join_counts {}
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        if {[dict exists $result $session joins]} { lappend join_counts [dict get $result $session joins] }
        if {[dict exists $result $session join]} {
            set join_names [lsort -unique [concat $join_names [dict keys [dict get $result $session join]]]]
        }
    }
}
if {![llength $join_counts] || [lindex [lsort -integer $join_counts] 0] == 0 || [llength [lsort -unique $join_counts]] != 1
        || [llength $join_names] != [lindex $join_counts 0]} {
    problem "lockup latches per session: [join $join_counts {, }], named: [llength $join_names]"
}

# tables
set crossing_rows {}
set limiting_rows {}
foreach crossing $crossings {
    lassign $crossing name launch capture
    set group cross/$name
    lappend crossing_rows [list $name "$launch to $capture" [cell func $group] [cell shift $group]]
    set worst [worst_of [list $group]]
    if {[llength $worst]} {
        lassign $worst slack corner mode - start end
        lappend limiting_rows [list $name "$mode, [string range $corner 0 1]" $slack [literal $start] [literal $end]]
    }
}

set reset_rows {}
foreach sync $reset_syncs {
    lassign $sync name instance tree pins
    foreach {kind text} $reset_paths {
        set group reset/$name/$kind
        lappend reset_rows [list $name $tree [join $pins ", "] $text [cell func $group] [cell shift $group]]
        if {$kind eq "release"} {
            set worst [worst_of [list $group]]
            if {[llength $worst]} {
                lassign $worst slack corner mode - start end
                lappend limiting_rows [list "$name reset release" "$mode, [string range $corner 0 1]" $slack \
                    [literal $start] [literal $end]]
            }
        }
    }
}

set join_rows {}
set join_flop_rows {}
set join_groups {}
foreach latch $join_names {
    set details {}
    foreach corner $corners {
        foreach mode $modes {
            if {[dict exists $result "$corner $mode" join $latch]} { set details [dict get $result "$corner $mode" join $latch] }
        }
    }
    lassign $details chain position before_domain after_domain before after next
    lappend join_flop_rows [list [literal $latch] [literal $before] [literal $after] [literal $next]]
    foreach {kind text} $join_paths {
        lappend join_groups join/$latch/$kind
        lappend join_rows [list [literal $latch] "$chain, $position" "$before_domain to $after_domain" \
            $text [cell func join/$latch/$kind] [cell shift join/$latch/$kind]]
    }
}

set summary_rows {}
foreach corner $corners {
    foreach mode $modes {
        set session "$corner $mode"
        set overall [entry $session overall/all]
        set overall_slack [expr {[lindex $overall 0] eq "timed" ? [lindex $overall 1] : "none"}]
        if {[lindex $overall 0] ne "timed"} { problem "$session: no overall hold result" }
        lappend summary_rows [list $corner $mode $overall_slack [worst_in $session cross/] [worst_in $session reset/] \
            [worst_in $session join/]]
    }
}

# RC rules of each corner, from the record that its extraction left beside the SPEF
set rules_rows {}
foreach corner $corners {
    if {$rules_dir eq ""} {
        lappend rules_rows [list "RC rules at $corner" "not known, the SPEF was given"]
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
    } else {
        set rules [literal $rules]
    }
    lappend rules_rows [list "RC rules at $corner" $rules]
}

if {[string trim $commit] eq ""} { problem "no commit given for the layout" }

# report
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set out [open $report w]
set title "Hand-over timing of $design"
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "Generated by ``scripts/handover_report.tcl`` (``make report-handover``), not edited by hand."
puts $out ""
puts $out "It gives the hold slack of the routed block on every path between the clock"
puts $out "trees and at every scan chain join, at ss_100C_1v60, tt_025C_1v80 and"
puts $out "ff_n40C_1v95 in the functional (func) and shift modes, the hold buffers' share"
puts $out "of the cell area and the balance of the three trees in shift. Each slack is"
puts $out "the worst over the path's endpoints, in ns, with propagated clocks and the"
puts $out "derates of the constraints, and each row is read from the session reports"
puts $out "named below. The SRAM macros have a typical Liberty view only, so a slack at"
puts $out "their pins is an estimate at every corner."
puts $out ""
puts $out "Layout"
puts $out "------"
puts $out ""
puts $out [table "Inputs of this report" {Item Value} [list \
    [list "layout commit" $commit] \
    [list "layout folder" [literal $layout_build]] \
    [list "routed netlist" [literal $routed_netlist]] \
    [list "netlist before the clock trees" [literal $placed_netlist]] \
    [list "parasitics" $spef_source] \
    {*}$rules_rows \
    [list "constraints" "[literal constraints/func.sdc] and [literal constraints/shift.sdc]"] \
    [list "cell timing" "sky130_fd_sc_hd at each corner, SRAM macros typical"] \
    [list "session reports" "[join [lmap file $session_files { literal [file tail $file] }] {, }] in [literal $session_dir]"]]]

puts $out "Summary"
puts $out "-------"
puts $out ""
puts $out "None marks a session in which no path of that kind is timed."
puts $out ""
puts $out [table "Worst hold slack by session (ns)" \
    {Corner Mode {All endpoints} Crossings {Reset synchronizers} {Chain joins}} $summary_rows]

puts $out "Crossings"
puts $out "---------"
puts $out ""
puts $out "Each row is the path from the launching registers of a unit into the"
puts $out "registers of the other tree, given as ss / tt / ff. The functional constraints"
puts $out "bound every crossing by a maximum delay and remove its hold check, since the"
puts $out "three clocks are asynchronous. In shift scan_clk drives all three trees, so"
puts $out "every crossing is a timed hold path."
puts $out ""
puts $out [table "Crossings, worst hold slack (ns)" {Path Clocks {func (ss / tt / ff)} {shift (ss / tt / ff)}} $crossing_rows]

puts $out "Reset synchronizers"
puts $out "-------------------"
puts $out ""
puts $out "The reset pins are asynchronous and carry no hold check in either mode. The"
puts $out "release from the second stage through the bypass mux is timed as removal and"
puts $out "hold in the functional mode, and test_mode closes it in shift, where the pin"
puts $out "passes the bypass mux instead. A closed path names the select of the bypass"
puts $out "mux, held by case analysis."
puts $out ""
puts $out [table "Reset synchronizers, worst hold slack (ns)" {Synchronizer Clock Pins Path {func (ss / tt / ff)} {shift (ss / tt / ff)}} $reset_rows]

puts $out "Chain joins"
puts $out "-----------"
puts $out ""
puts $out "Each join of a scan chain passes a lockup latch on the launching tree. The"
puts $out "rows give the flop before the latch into the latch, the latch into the flop"
puts $out "after it, and that flop into the next. The chain position is the latch's, from"
puts $out "the chain list. In the functional mode the path out of the latch crosses"
puts $out "between asynchronous clocks and is excepted with the crossings."
puts $out ""
puts $out [table "Chain joins, worst hold slack (ns)" {Latch {Chain, position} Trees Path {func (ss / tt / ff)} {shift (ss / tt / ff)}} $join_rows]
puts $out [table "Flops on either side of each lockup latch" {Latch {Flop before} {Flop after} {Next flop}} $join_flop_rows]

puts $out "Hold exceptions"
puts $out "---------------"
puts $out ""
puts $out "These are the exceptions named in the tables above, with the comment that"
puts $out "stands above each in the constraints."
puts $out ""
puts $out [table "Exceptions that remove a hold check" {Mode Line Constraint Reason} $exception_rows]

puts $out "Limiting paths"
puts $out "--------------"
puts $out ""
puts $out [table "Worst path of each crossing and release, at its worst corner" {Path {Mode, corner} {Slack (ns)} Start End} $limiting_rows]

puts $out "Hold buffers"
puts $out "------------"
puts $out ""
set buffer_rows [list \
    [list "cells named hold*" $hold_count] \
    [list "their area" [format "%.1f um2" $hold_area]] \
    [list "standard-cell area" [format "%.1f um2" $cell_area]] \
    [list "share" [format "%.2f%%" $share]] \
    [list "limit (specification)" "under $share_limit%"]]
set master_rows [lmap master [lsort [dict keys $hold_masters]] { list $master [dict get $hold_masters $master] }]
puts $out "The standard-cell area leaves out the SRAM macros, tap, fill and decap cells."
puts $out ""
puts $out [table "Hold buffers of the routed netlist" {Figure Value} $buffer_rows]
puts $out [table "Hold buffers by cell" {Cell Count} $master_rows]

puts $out "Shift trees"
puts $out "-----------"
puts $out ""
puts $out "In shift scan_clk enters at the south edge and reaches the scan gate of each"
puts $out "clock switch through a branch of its own, from which the functional tree"
puts $out "runs on to its sinks. The clock tree stage (``flow/clock_shift.tcl``) buffers"
puts $out "each branch at a fixed spacing, measures each tree's mean shift insertion"
puts $out "delay on the placement parasitics, and adds delay cells to the branches of the"
puts $out "two shallower trees until each lies within the balance tolerance below the"
puts $out "deepest. Hold in shift is then repaired with its own margin. Routing moves the"
puts $out "branches and the tree roots, so the means drift apart again after the stage."
puts $out $settings_note
if {$script_note ne ""} { puts $out $script_note }
puts $out ""
puts $out "The branch cells are read from the routed netlist, the means at the clock tree"
puts $out "stage from ``6_cts/clock_shift.log`` and the flow's mean after routing, on the"
puts $out "flow's own extraction, from ``9_eco/clocks_shift.txt``, both beside the"
puts $out "layout. The last column is the mean late arrival of the rising edge over each"
puts $out "tree's sinks in the sessions of this report, on the parasitics given above."
puts $out ""
puts $out [table "Shift insertion delay of each tree (ns)" \
    {Tree {Branch cells} {Clock tree stage (target)} {After routing, flow (ss)} {After routing (ss / tt / ff)}} $shift_rows]
puts $out "The flow's report puts the three means within $flow_spread ns of each other at ss."
puts $out ""
puts $out [table "Spread of the shift arrivals after routing (ns)" {Corner {Between the tree means} {Between the earliest and latest sink}} $spread_rows]

puts $out "Verdict"
puts $out "-------"
puts $out ""
if {$verdict eq "PASS"} {
    puts $out "Every row was read from the session reports, no hold slack is negative, every"
    puts $out "path without a hold check is excepted or closed as shown, every path between"
    puts $out "the trees belongs to a row, and the hold buffers are within the limit."
} else {
    puts $out "The report failed on these findings::"
    puts $out ""
    foreach problem $problems { puts $out "   $problem" }
}
close $out

foreach problem $problems { puts "FAIL $problem" }
foreach {label groups} [list crossing [lmap crossing $crossings { string cat cross/[lindex $crossing 0] }] \
        "reset release" [lmap sync $reset_syncs { string cat reset/[lindex $sync 0]/release }] "chain join" $join_groups] {
    set worst [worst_of $groups]
    if {[llength $worst]} {
        lassign $worst slack corner mode group
        puts "worst $label hold $slack ns, $mode at $corner ($group)"
    }
}
puts [format "hold buffers %.2f %% of the standard-cell area (limit under %s %%)" $share $share_limit]
puts "shift tree means apart by [join [lmap row $spread_rows { string cat [lindex $row 1] " ns at " [lindex $row 0] }] {, }]"
if {[llength $problems]} {
    puts "HANDOVER REPORT FAIL: [llength $problems] findings"
} else {
    puts "HANDOVER REPORT PASS"
}
exit [expr {[llength $problems] ? 1 : 0}]
