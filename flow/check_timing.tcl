set stage $::env(STAGE)
set mode $::env(MODE)
set placed_only [expr {$stage in {4_place_global 5_place_detail}}]
set multi_corner [expr {!$placed_only}]
source flow/open.tcl
set out $build/$stage

read_db $out/$design.odb
set ::clock_tree_built $multi_corner
read_sdc [dict get $modes $mode]
source $platform/setRC.tcl
switch $stage {
    7_route_global { estimate_parasitics -global_routing; set parasitics "estimated from the global route" }
    8_route - 9_eco {
        extract_for_timing $platform/rcx_patterns.rules $out/timing_$mode.spef
        set parasitics "extracted"
    }
    default { estimate_parasitics -placement; set parasitics "estimated from placement" }
}
set corners [expr {$multi_corner ? [dict keys $corner_liberty] : {ss}}]

# constraint gaps
# check_setup prints a header for each kind of gap with the names indented below it. A line of
# any other form is kept as a finding, so that a change of format cannot pass unseen.
check_setup -verbose > $out/check_setup_$mode.txt
set kinds {
    {missing set_input_delay} input_delay
    {missing set_output_delay} output_delay
    {unclocked register/latch pins} clock
    {unconstrained endpoints} endpoint
}

proc is_constant {pin} { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }

proc is_bounded {port} {
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1] {
        if {[$end is_path_delay]} { return 1 }
    }
    return 0
}

set channel [open $out/check_setup_$mode.txt r]
set findings {}
set kind ""
while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> header]} {
        set kind "other: $header"
        foreach {words name} $kinds { if {[string first $words $header] >= 0} { set kind $name } }
        continue
    }
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s+(\S.*)$} $line -> object] || $kind eq ""} {
        lappend findings [list unparsed $line]
        continue
    }
    switch $kind {
        input_delay {
            # constant inputs, and asynchronous ones under a delay bound, need no input delay
            set port [get_ports $object]
            if {[is_constant [sta::get_port_pin $port]] || [is_bounded $port]} continue
        }
        output_delay {
            if {[is_constant [sta::get_port_pin [get_ports $object]]]} continue
        }
        clock {
            # a tied clock pin, such as port 1 of a single-port RAM, is no register
            if {[is_constant [get_pins $object]]} continue
        }
    }
    lappend findings [list $kind $object]
}
close $channel

set channel [open $out/constraint_findings_$mode.txt w]
foreach finding $findings { puts $channel [join $finding "\t"] }
close $channel

# slack by clock
proc path_levels {end} {
    set cells {}
    foreach pin [[$end path] pins] {
        if {![$pin is_top_level_port]} { dict set cells [get_full_name [$pin instance]] 1 }
    }
    return [expr {max([dict size $cells] - 1, 0)}]
}

proc worst_slack {ends} {
    if {![llength $ends]} { return none }
    format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]
}

proc scene_args {corner} {
    global multi_corner
    expr {$multi_corner ? [list -corner $corner] : {}}
}

set report [open $out/timing_$mode.txt w]
puts $report "mode $mode, stage $stage, setup at ss_100C_1v60, hold at [join $corners {, }], parasitics $parasitics"
puts -nonewline $report [format "%-10s %10s %10s %10s" clock period setup_wns setup_tns]
foreach corner $corners { puts -nonewline $report [format " %9s" hold_$corner] }
puts $report ""
foreach clock [all_clocks] {
    set name [get_name $clock]
    set setup [find_timing_paths -path_delay max -group_path_count 100000 -path_group $name {*}[scene_args ss]]
    set total 0.0
    foreach end $setup { if {[$end slack] < 0} { set total [expr {$total + [$end slack] * 1e9}] } }
    puts -nonewline $report [format "%-10s %10.3f %10s %10.3f" $name [expr {[$clock period] * 1e9}] [worst_slack $setup] $total]
    foreach corner $corners {
        set hold [find_timing_paths -path_delay min -group_path_count 1 -path_group $name {*}[scene_args $corner]]
        puts -nonewline $report [format " %9s" [worst_slack $hold]]
    }
    puts $report ""
}

puts $report "\nworst setup paths by clock: slack, levels, start, end"
foreach clock [all_clocks] {
    foreach end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -path_group [get_name $clock] {*}[scene_args ss]] {
        puts $report [format "%-10s %8.3f %3d %s -> %s" [get_name $clock] [expr {[$end slack] * 1e9}] [path_levels $end] \
            [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
    }
}
close $report

report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3 {*}[scene_args ss] > $out/paths_$mode.txt
foreach corner $corners {
    report_checks -path_delay min -group_path_count 1 -digits 3 {*}[scene_args $corner] >> $out/paths_$mode.txt
}
