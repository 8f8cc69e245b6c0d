set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
source scripts/handover_units.tcl

# design
read_liberty $::env(CHECK_LIBERTY)
foreach lib [lsort [glob $::env(CHECK_VIEWS)/*.lib]] { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $design
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set out [open $::env(CHECK_OUT) w]
puts $out "corner $corner mode $mode"

proc emit {args} {
    global out
    puts $out [join $args "\t"]
}

# parasitics
# Drivers left without parasitics must be ties, outputs that drive nothing or SRAM outputs, whose
# nets the timer leaves unannotated although the SPEF holds them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing [dict create tie 0 open 0 macro 0 other 0]
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} continue
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        if {$partial > 0} { dict incr missing other $partial }
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name] || [set pin [get_pins -quiet $name]] eq ""} {
        emit error "parasitic annotation line not understood: $line"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
        dict incr missing macro
    } elseif {[get_property $pin lib_pin_name] in {HI LO}} {
        dict incr missing tie
    } elseif {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} {
        dict incr missing open
    } else {
        dict incr missing other
        emit error "no parasitics for the net of $name"
    }
}
if {![info exists count]} { emit error "parasitic annotation not read" }
emit unannotated [dict get $missing other] \
    "ties [dict get $missing tie], open outputs [dict get $missing open], SRAM outputs [dict get $missing macro]"

# clock pins by tree
# In shift scan_clk drives all three trees, so each pin's tree comes from the functional clocks.
set tree_of {}
set channel [open $::env(CHECK_DOMAINS) r]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (.+)$} $line -> tree pin]} {
        emit error "domain line not understood: $line"
        continue
    }
    dict set tree_of $pin $tree
}
close $channel

set clock_pin_of {}
set unmapped 0
foreach tree $trees {
    set launch($tree) {}
    set capture($tree) {}
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [$pin instance]
    if {![dict exists $tree_of $name]} {
        # port 1 of a single-port RAM is tied off and clocks nothing
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        incr unmapped
        emit error "clock pin on no tree: $name"
        continue
    }
    set tree [dict get $tree_of $name]
    dict set clock_pin_of [get_full_name $cell] $name
    lappend launch($tree) $pin
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        # a macro's inputs belong to the tree of the clock pin with the same port number
        regexp {(\d)$} [get_property $pin lib_pin_name] -> port
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set input_name [get_property $input lib_pin_name]
            if {[regexp {^[a-z_]+(\d)(\[\d+\])?$} $input_name -> number] && $number == $port
                    && ![string match clk* $input_name]} {
                lappend capture($tree) $input
            }
        }
    } else {
        foreach input [get_pins -of_objects $cell -filter "direction == input"] { lappend capture($tree) $input }
    }
}
emit unmapped $unmapped

# hold exceptions
# Every set_false_path that removes hold, in the constraints and the files they source, with its
# objects evaluated as the constraints left them.
proc reason_of {comments} {
    if {[llength $comments] > 1 && [llength [lindex $comments 0]] <= 3 && ![string match *. [lindex $comments 0]]} {
        return "[lindex $comments 0]: [join [lrange $comments 1 end] { }]"
    }
    join $comments " "
}

proc read_exceptions {file} {
    global exceptions
    set channel [open $file r]
    set lines [split [read $channel] "\n"]
    close $channel
    set number 0
    set comments {}
    set after_command 0
    while {$number < [llength $lines]} {
        set line [string trim [lindex $lines $number]]
        incr number
        set first $number
        # a command continued over several lines counts from its first
        while {[string index $line end] eq "\\" && $number < [llength $lines]} {
            set line "[string range $line 0 end-1] [string trim [lindex $lines $number]]"
            incr number
        }
        if {[regexp {^#\s*(.*)$} $line -> comment]} {
            if {$after_command} { set comments {} }
            set after_command 0
            lappend comments $comment
            continue
        }
        if {$line eq ""} {
            set comments {}
            continue
        }
        set after_command 1
        if {[regexp {^source\s+(constraints/\S+)$} $line -> sourced]} { read_exceptions $sourced }
        if {![regexp {^set_false_path\s+(.*)$} $line -> arguments]} continue
        if {[regexp -- {-setup} $arguments] && ![regexp -- {-hold} $arguments]} continue
        lappend exceptions [list $file $first $line [reason_of $comments] [uplevel #0 "list $arguments"]]
    }
}

proc object_names {objects} {
    lmap object $objects {
        switch -glob -- $object {
            *_p_Clock { string cat clock: [get_name $object] }
            *_p_Port { string cat port: [get_full_name $object] }
            *_p_Pin { string cat pin: [get_full_name $object] }
            *_p_Instance { string cat instance: [get_full_name $object] }
            default { string cat unknown: $object }
        }
    }
}

set exceptions {}
read_exceptions $::env(CHECK_SDC)
set exception_sets {}
set index 0
foreach exception $exceptions {
    lassign $exception file number line reason arguments
    incr index
    set sets [dict create from {} to {} through {}]
    set words $arguments
    while {[llength $words]} {
        set words [lassign $words option]
        switch -- $option {
            -hold - -setup - -rise - -fall {}
            -from - -to - -through {
                set words [lassign $words objects]
                dict lappend sets [string range $option 1 end] {*}[object_names $objects]
            }
            default { emit error "$file line $number: option $option not understood" }
        }
    }
    lappend exception_sets $index $sets
    emit exception $index "$file:$number" $line $reason
}

proc names_at {pin_name} {
    global clock_pin_of
    set names [list pin:$pin_name]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set port [get_ports -quiet $pin_name]
        if {$port ne ""} { lappend names port:$pin_name }
        return $names
    }
    set instance [get_full_name [$pin instance]]
    lappend names instance:$instance
    if {[dict exists $clock_pin_of $instance]} {
        foreach clock [get_property [get_pins [dict get $clock_pin_of $instance]] clocks] {
            lappend names clock:[get_name $clock]
        }
    }
    return $names
}

# the first exception that covers a path, by its start, its end and the pins it passes
proc exception_for {start end through} {
    global exception_sets
    set at_start [names_at $start]
    set at_end [names_at $end]
    set passed [lmap pin $through { string cat pin: $pin }]
    foreach {index sets} $exception_sets {
        set from [dict get $sets from]
        set to [dict get $sets to]
        set via [dict get $sets through]
        if {[llength $from] && ![llength [lmap name $at_start { if {$name in $from} { set name } else continue }]]} continue
        if {[llength $to] && ![llength [lmap name $at_end { if {$name in $to} { set name } else continue }]]} continue
        if {[llength $via] && ![llength [lmap name $passed { if {$name in $via} { set name } else continue }]]} continue
        return $index
    }
    return ""
}

# paths
# The path runs back through the clock tree to the port, so its start is the last register clock pin
# on the way back, or the port where none is.
proc start_of {end} {
    global tree_of
    set names [lmap pin [[$end path] pins] { get_full_name $pin }]
    foreach name $names { if {[dict exists $tree_of $name]} { return $name } }
    lindex $names end
}

proc worst {ends} {
    set best {}
    foreach end $ends {
        if {![llength $best] || [$end slack] < [$best slack]} { set best $end }
    }
    return $best
}

# Times one group of hold paths. Where no hold path is timed, a path between the same points that
# is unconstrained for hold, or timed for setup alone, names the exception that removes the check.
proc record {group from through to} {
    set options [list -group_path_count 1 -endpoint_path_count 1]
    if {[llength $from]} { lappend options -from $from }
    if {[llength $through]} { lappend options -through $through }
    if {[llength $to]} { lappend options -to $to }
    set end [worst [find_timing_paths -path_delay min {*}$options]]
    if {$end ne ""} {
        emit path $group timed [format %.3f [expr {[$end slack] * 1e9}]] [start_of $end] [get_full_name [$end pin]]
        return
    }
    foreach delay {min max} {
        foreach end [find_timing_paths -path_delay $delay -unconstrained {*}$options] {
            set pins [lmap pin [[$end path] pins] { get_full_name $pin }]
            set start [start_of $end]
            set finish [get_full_name [$end pin]]
            set exception [exception_for $start $finish $pins]
            if {$exception ne ""} {
                emit path $group excepted $exception $start $finish
            } else {
                emit path $group untimed - $start $finish
            }
            return
        }
    }
    emit path $group none - - -
}

# registers alone, since a tie cell takes the name of the flop it was split from
proc cells_of {pattern} {
    global clock_pin_of
    set cells [lmap cell [get_cells -quiet $pattern] {
        if {![dict exists $clock_pin_of [get_full_name $cell]]} continue
        set cell
    }]
    if {![llength $cells]} { emit error "no register matches $pattern" }
    return $cells
}

# inputs that a crossing reaches: every input but the clock and the scan input and enable
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni {CLK GATE_N SCD SCE}} { lappend pins $pin }
        }
    }
    return $pins
}

proc tree_check {cells tree what} {
    global tree_of clock_pin_of
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![dict exists $clock_pin_of $name] || [dict get $tree_of [dict get $clock_pin_of $name]] ne $tree} {
            emit error "$what $name is not on $tree"
        }
    }
}

# overall
set end [worst [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]]
if {$end eq ""} {
    emit path overall/all none - - -
} else {
    emit path overall/all timed [format %.3f [expr {[$end slack] * 1e9}]] [start_of $end] [get_full_name [$end pin]]
}

# crossings
set named_pairs {}
foreach crossing $crossings {
    lassign $crossing name launch_tree capture_tree from_pattern to_pattern
    set from [cells_of $from_pattern]
    tree_check $from $launch_tree "launching register"
    if {$to_pattern in $trees} {
        set to $capture($to_pattern)
    } else {
        set to_cells [cells_of $to_pattern]
        tree_check $to_cells $capture_tree "capturing register"
        set to [data_pins $to_cells]
    }
    foreach cell $from { dict set named_pairs [get_full_name $cell] $to_pattern $name }
    record cross/$name $from {} $to
}

# reset synchronizers
# The bypass mux passes the second stage in the functional mode and the pin in test mode, so the
# path that its select closes is named with the select's value.
foreach sync $reset_syncs {
    lassign $sync name instance tree pins
    set stages [cells_of $instance.stage*]
    tree_check $stages $tree "reset synchronizer stage"
    set ports [get_ports $pins]
    set select [get_pins $instance.u_bypass/S]
    set value [sta::pin_sim_logic_value $select]
    record reset/$name/pin $ports {} [lmap pin [data_pins $stages] { if {[get_property $pin lib_pin_name] eq "D"} continue; set pin }]
    foreach {kind input open from} [list release A0 0 [cells_of $instance.stage2*] bypass A1 1 $ports] {
        set through [get_pins $instance.u_bypass/$input]
        if {$value in {0 1} && $value != $open} {
            emit path reset/$name/$kind closed "[get_full_name $select]=$value" - -
        } else {
            record reset/$name/$kind $from $through {}
        }
    }
}

# chain joins
# Into each lockup latch, out of it into the next flop, and out of that flop into the one after.
set channel [open $::env(CHECK_CHAINS) r]
set chain_cells {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\d+) (\d+) (flop|lockup) (\S+) (\S+) \S+$} $line -> chain position kind instance domain]} {
        emit error "chain line not understood: $line"
        continue
    }
    dict lappend chain_cells $chain [list $kind [string map {\\ {}} $instance] $domain $position]
}
close $channel

set joins 0
set join_pairs {}
dict for {chain cells} $chain_cells {
    for {set index 0} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] kind latch domain position
        if {$kind ne "lockup"} continue
        incr joins
        if {$index < 1 || $index + 2 >= [llength $cells]} {
            emit error "lockup $latch of chain $chain has no flop before it or two after it"
            continue
        }
        set instances {}
        foreach offset {-1 0 1 2} {
            set instance [get_cells -quiet [lindex $cells $index+$offset 1]]
            if {$instance eq ""} { emit error "chain $chain: [lindex $cells $index+$offset 1] is not in the netlist" }
            lappend instances $instance
        }
        if {"" in $instances} continue
        lassign $instances before latch_cell after next
        emit join $latch $chain $position [lindex $cells $index-1 2] [lindex $cells $index+1 2] \
            [get_full_name $before] [get_full_name $after] [get_full_name $next]
        dict set join_pairs [get_full_name $latch_cell] [get_full_name $after] 1
        record join/$latch/in $before {} [get_pins -of_objects $latch_cell -filter "direction == input"]
        record join/$latch/out $latch_cell {} $after
        record join/$latch/next $after {} $next
    }
}
emit joins $joins

# paths between trees that no group names
foreach from_tree $trees {
    foreach to_tree $trees {
        if {$from_tree eq $to_tree} continue
        foreach end [find_timing_paths -path_delay min -from $launch($from_tree) -to $capture($to_tree) \
                -group_path_count 100000 -endpoint_path_count 1] {
            set start [start_of $end]
            set start_cell [regsub {/[^/]+$} $start {}]
            set finish [get_full_name [$end pin]]
            set end_cell [get_full_name [[$end pin] instance]]
            set named 0
            # a crossing into named registers times their data pins alone, so a scan pin stays unnamed
            set data_pin [expr {[get_property [$end pin] lib_pin_name] ni {CLK GATE_N SCD SCE}}]
            if {[dict exists $named_pairs $start_cell]} {
                dict for {to_pattern name} [dict get $named_pairs $start_cell] {
                    if {$to_pattern eq $to_tree || ($data_pin && [string match $to_pattern $end_cell])} { set named 1 }
                }
            }
            if {[dict exists $join_pairs $start_cell $end_cell]} { set named 1 }
            if {!$named} { emit unnamed [format %.3f [expr {[$end slack] * 1e9}]] $start $finish }
        }
    }
}

# shift trees
# Late arrival of the rising edge at every sink of each tree, derated, and the cells of the scan_clk
# branch in front of each clock switch.
if {$mode eq "shift"} {
    foreach tree $trees {
        set arrivals {}
        dict for {pin_name pin_tree} $tree_of {
            if {$pin_tree ne $tree} continue
            set pin [get_pins $pin_name]
            if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                emit error "no shift arrival at $pin_name"
                continue
            }
            lappend arrivals $arrival
        }
        if {![llength $arrivals]} {
            emit error "no timed sink on $tree in shift"
            continue
        }
        emit tree $tree [llength $arrivals] [format %.3f [tcl::mathfunc::min {*}$arrivals]] \
            [format %.3f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] \
            [format %.3f [tcl::mathfunc::max {*}$arrivals]]
    }
    foreach {tree switch} $clock_switches {
        set pin [get_pins $switch.u_scan_gate.u_cell/CLK]
        set cells {}
        set reached ""
        for {set step 0} {$step < 100 && $reached eq ""} {incr step} {
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                set reached [get_full_name [get_ports -quiet -of_objects $net]]
                break
            }
            set cell [$driver instance]
            lappend cells [regsub {^sky130_fd_sc_hd__} [get_property $cell ref_name] {}]
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            if {[llength $inputs] != 1} {
                set reached "[get_full_name $cell], a cell of [llength $inputs] inputs"
                break
            }
            set pin $inputs
        }
        if {$reached ne "scan_clk"} {
            emit error "the scan branch of $switch reaches '$reached', not scan_clk"
            continue
        }
        emit branch $tree {*}[lreverse $cells]
    }
}

emit end
close $out
puts "HANDOVER PATHS DONE $corner $mode"
