set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# design
read_liberty $::env(CHECK_LIBERTY)
foreach lib [lsort [glob $::env(CHECK_VIEWS)/*.lib]] { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design unzha_rake
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set out [open $::env(CHECK_OUT) w]
puts $out "corner $corner mode $mode"

# parasitics
# Drivers left without parasitics must be ties, outputs that drive nothing or SRAM outputs. The timer
# leaves the SRAM outputs unannotated although the SPEF holds their nets, so their hold paths are
# timed without the wire and read pessimistic.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing [dict create tie 0 open 0 macro 0 other 0]
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} continue
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        if {$partial > 0} { dict incr missing other $partial }
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        puts $out "error parasitic annotation line not parsed: $line"
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $out "error unannotated driver not found: $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
        dict incr missing macro
    } elseif {[get_property $pin lib_pin_name] in {HI LO}} {
        dict incr missing tie
    } elseif {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        dict incr missing open
    } else {
        dict incr missing other
        puts $out "error no parasitics for the net of $name"
    }
}
if {![info exists count]} { puts $out "error parasitic annotation not parsed" }
puts $out "unannotated [dict get $missing other] (ties [dict get $missing tie], open outputs [dict get $missing open], SRAM outputs [dict get $missing macro])"

proc slack_ns {end} { format %.3f [expr {[$end slack] * 1e9}] }

proc worst {ends} {
    set best {}
    foreach end $ends {
        if {![llength $best] || [$end slack] < [$best slack]} { set best $end }
    }
    return $best
}

# The path runs back through the clock tree to the port, so its start is the last register clock pin
# on the way back, or the port where none is.
proc start_of {end} {
    global tree_of
    set names [lmap pin [[$end path] pins] { get_full_name $pin }]
    foreach name $names { if {[dict exists $tree_of $name]} { return $name } }
    lindex $names end
}

proc record {kind name ends} {
    global out
    set end [worst $ends]
    if {$end eq ""} {
        puts $out [join [list $kind $name none - -] "\t"]
    } else {
        puts $out [join [list $kind $name [slack_ns $end] [start_of $end] [get_full_name [$end pin]]] "\t"]
    }
}

# clock pins by tree
# A macro's inputs belong to the tree of the clock pin with the same port number (addr1 to clk1).
set tree_of {}
set channel [open $::env(CHECK_DOMAINS) r]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (.+)$} $line -> tree pin]} {
        puts $out "error unparsed domain line: $line"
        continue
    }
    dict set tree_of $pin $tree
}
close $channel

set trees {core_clk mod_clk fab_clk}
foreach tree $trees {
    set launch($tree) {}
    set capture($tree) {}
}
set unmapped 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $tree_of $name]} {
        # port 1 of a single-port RAM is tied off and clocks nothing
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        incr unmapped
        puts $out "error clock pin on no tree: $name"
        continue
    }
    set tree [dict get $tree_of $name]
    lappend launch($tree) $pin
    set cell [$pin instance]
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        regexp {(\d)$} [get_property $pin lib_pin_name] -> port
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set input_name [get_property $input lib_pin_name]
            if {[regexp {^[a-z_]+(\d)(\[\d+\])?$} $input_name -> number] && $number == $port
                    && ![string match clk* $input_name]} {
                lappend capture($tree) $input
            }
        }
    } else {
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            lappend capture($tree) $input
        }
    }
}
puts $out "unmapped $unmapped"

# overall
record overall all [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]

# between trees
foreach from $trees {
    foreach to $trees {
        if {$from eq $to} continue
        record cross "$from>$to" [find_timing_paths -path_delay min -from $launch($from) -to $capture($to) \
            -group_path_count 1 -endpoint_path_count 1]
    }
}

# chain joins
# Into each lockup latch, out of it into the next flop, and out of that flop into the one after.
set channel [open $::env(CHECK_CHAINS) r]
set chain_cells {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\d+) (\d+) (flop|lockup) (\S+) \S+ \S+$} $line -> chain position kind instance]} {
        puts $out "error unparsed chain line: $line"
        continue
    }
    dict lappend chain_cells $chain [list $kind [string map {\\ {}} $instance]]
}
close $channel

set joins 0
dict for {chain cells} $chain_cells {
    for {set index 0} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] kind latch
        if {$kind ne "lockup"} continue
        incr joins
        if {$index < 1 || $index + 2 >= [llength $cells]} {
            puts $out "error lockup $latch of chain $chain has no flop before it or two after it"
            continue
        }
        set instances {}
        foreach offset {-1 0 1 2} {
            set name [lindex $cells $index+$offset 1]
            set instance [sta::find_instance $name]
            if {$instance eq "NULL" || $instance eq ""} {
                puts $out "error chain $chain: $name is not in the netlist"
            }
            lappend instances $instance
        }
        if {"NULL" in $instances || "" in $instances} continue
        lassign $instances before latch_cell after next
        record join "$latch:in" [find_timing_paths -path_delay min -from $before \
            -to [get_pins -of_objects $latch_cell -filter "direction == input"] -group_path_count 1 -endpoint_path_count 1]
        record join "$latch:out" [find_timing_paths -path_delay min -from $latch_cell -to $after \
            -group_path_count 1 -endpoint_path_count 1]
        record join "$latch:next" [find_timing_paths -path_delay min -from $after -to $next \
            -group_path_count 1 -endpoint_path_count 1]
    }
}
puts $out "joins $joins"
close $out
puts "HOLD PATHS DONE $corner $mode"
