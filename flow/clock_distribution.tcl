# functional clock trees
# Every sink of a tree passes the same stages: the switch, a trunk to the middle of the sinks, an
# H-tree whose branch points are fixed by the geometry of the sinks' box, a tap at the centre of
# each smallest box, then one clock gate or one matched driver, and one leaf buffer. A clock gate
# whose registers span more than one leaf is copied once for each further leaf, with the same
# enable and test pins, so that each gate drives a single leaf buffer beside it.

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc is_clock_gate {iterm} {
    expr {[regexp {__s?dlclkp_\d+$} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

proc pin_location {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# An item is {pin x y}.
proc centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# width plus height of the box around the items
proc extent {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# halves of equal count, cut across the longer side
proc split_halves {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# A leaf holds at most a given count of sinks within a given span. A leaf of fewer sinks may span
# more, up to twice as far for a single sink, since its edge is set by the sum of pin and wire load.
proc leaf_parts {items most span} {
    set count [llength $items]
    set reach [expr {$span * (2.0 - double($count) / $most)}]
    if {$count < 2 || ($count <= $most && [extent $items] <= $reach)} {
        return [list $items]
    }
    set parts {}
    foreach half [split_halves $items] { lappend parts {*}[leaf_parts $half $most $span] }
    return $parts
}

# Cells of the trunk and the H-tree keep clear of the macros, whose halo they would otherwise be
# legalized out of by hundreds of microns.
proc clear_of_macros {x y} {
    global block dbu macro_halo
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu) - $macro_halo - 2}]
        set y0 [expr {[$box yMin] / double($dbu) - $macro_halo - 2}]
        set x1 [expr {[$box xMax] / double($dbu) + $macro_halo + 2}]
        set y1 [expr {[$box yMax] / double($dbu) + $macro_halo + 2}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                       [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# a tree cell at a point, with its input on a given net; returns its output net
proc place_tree_cell {master name at input_net} {
    global block dbu built_buffers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [clear_of_macros {*}$at] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [new_net ${name}_net]
    set pin [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    [$inst findITerm $pin] connect $output
    lappend built_buffers $inst
    return $output
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# one leaf buffer for each leaf of a gate's or the free sinks, each behind its own gate or matched
# driver; returns the inputs of those gates and drivers
proc build_leaves {gate sinks name} {
    global block dbu clock_tree_buffer matched_driver built_buffers gate_copies leaf_sinks leaf_span
    set inputs {}
    set index 0
    foreach part [leaf_parts $sinks $leaf_sinks $leaf_span] {
        set at [centre $part]
        set pins [lmap item $part {pin_name [lindex $item 0]}]
        set leaf [insert_buffer -buffer_cell $clock_tree_buffer -load_pins [get_pins $pins] -location $at \
            -buffer_name ${name}_leaf$index -net_name ${name}_leaf${index}_net]
        set leaf [$block findInst [get_full_name $leaf]]
        lappend built_buffers $leaf
        set leaf_input [$leaf findITerm A]
        lassign $at x y
        set beside [expr {round(($x - 3.0) * $dbu)}]
        if {$gate eq ""} {
            set driver [insert_buffer -buffer_cell $matched_driver -load_pins [get_pins [pin_name $leaf_input]] \
                -location [list [expr {$x - 3.0}] $y] -buffer_name ${name}_match$index -net_name ${name}_match${index}_net]
            set driver [$block findInst [get_full_name $driver]]
            lappend built_buffers $driver
            lappend inputs [$driver findITerm A]
        } elseif {$index == 0} {
            $gate setLocation $beside [expr {round($y * $dbu)}]
            lappend inputs [$gate findITerm CLK]
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            $copy setLocation $beside [expr {round($y * $dbu)}]
            $copy setPlacementStatus PLACED
            foreach pin {GATE SCE CLK} {
                if {[$gate findITerm $pin] eq "NULL"} continue
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set output [new_net "[$gate getName]_copy${index}_net"]
            [$copy findITerm GCLK] connect $output
            move_pin $leaf_input $output
            lappend gate_copies $copy
            lappend built_buffers $copy
            lappend inputs [$copy findITerm CLK]
        }
        incr index
    }
    return $inputs
}

# H-tree over a box: a node at the centre drives the nodes at the centres of the two halves, cut
# across the longer side, down to the taps. A box without inputs gets no node.
proc build_node {box depth levels inputs name input_net} {
    global clock_node_cell
    lassign $box x0 y0 x1 y1
    set at [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    set output [place_tree_cell $clock_node_cell $name $at $input_net]
    if {$depth == $levels} {
        foreach iterm $inputs { move_pin $iterm $output }
        return 1
    }
    if {$x1 - $x0 >= $y1 - $y0} {
        set middle [expr {($x0 + $x1) / 2.0}]
        set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
        set axis 0
    } else {
        set middle [expr {($y0 + $y1) / 2.0}]
        set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
        set axis 1
    }
    set low {}
    set high {}
    foreach iterm $inputs {
        if {[lindex [pin_location $iterm] $axis] < $middle} { lappend low $iterm } else { lappend high $iterm }
    }
    set taps 0
    foreach half $halves part [list $low $high] side {0 1} {
        if {![llength $part]} continue
        incr taps [build_node $half [expr {$depth + 1}] $levels $part ${name}_$side $output]
    }
    return $taps
}

proc build_clock {clock switch} {
    global block dbu far_x branch_first_cell clock_gate_cell gate_copies built_buffers
    set root [[$block findInst $switch.u_clock_out] findITerm Y]
    set root_net [$root getNet]
    set gate_copies {}

    # sinks by gate
    set free {}
    set gates {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![is_clock_gate $iterm]} {
            lappend free [list $iterm {*}[pin_location $iterm]]
            continue
        }
        set gate [$iterm getInst]
        replace_cell [get_cells [$gate getName]] $clock_gate_cell
        set sinks {}
        foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            if {[is_clock_gate $sink]} { puts "clock tree: $clock has a clock gate behind [$gate getName]" }
            lappend sinks [list $sink {*}[pin_location $sink]]
        }
        if {[llength $sinks]} { lappend gates $gate $sinks }
        lappend built_buffers $gate
    }

    # leaves, each behind one gate or matched driver
    set inputs [build_leaves "" $free ${clock}_free]
    set index 0
    foreach {gate sinks} $gates {
        lappend inputs {*}[build_leaves $gate $sinks ${clock}_gated[incr index]]
    }

    # Leaf inputs east of far_x lie beyond the bulk of the sinks. They get an H-tree of their own on
    # a branch from the switch, so that the main H-tree's box and trunk stay short.
    set main {}
    set far {}
    foreach iterm $inputs {
        if {$far_x ne "" && [lindex [pin_location $iterm] 0] > $far_x} { lappend far $iterm } else { lappend main $iterm }
    }
    set start [pin_location $root]
    set summary [build_distribution $main $root_net $start "" ${clock}_trunk ${clock}_h]
    if {[llength $far]} {
        lassign $start sx sy
        append summary "; east of $far_x um, [llength $far] leaf inputs: " [build_distribution $far $root_net \
            [list [expr {$sx + 4.0}] $sy] $branch_first_cell ${clock}_far ${clock}_far_h]
    }
    puts [format "clock tree: %s, %d free and %d gated sinks, %d leaf inputs, %d gate copies, %s" \
        $clock [llength $free] [expr {[llength [join [dict values $gates]]]}] [llength $inputs] [llength $gate_copies] $summary]
}

# A trunk from a start point to the centre of the inputs' box, with a first cell there if given and
# an inverter each reach, as many as keep the clock's polarity through the H-tree's inverters, then
# an H-tree over the box, split until a tap's box is within the tap span.
proc build_distribution {inputs input_net start first_cell trunk_name tree_name} {
    global tap_span trunk_reach clock_node_cell
    set xs [lmap iterm $inputs {lindex [pin_location $iterm] 0}]
    set ys [lmap iterm $inputs {lindex [pin_location $iterm] 1}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set levels 0
    while {max($width, $height) > $tap_span} {
        if {$width >= $height} { set width [expr {$width / 2.0}] } else { set height [expr {$height / 2.0}] }
        incr levels
    }

    lassign $start sx sy
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set repeaters [expr {int((abs($cx - $sx) + abs($cy - $sy)) / $trunk_reach)}]
    if {([regexp {inv} $first_cell] + $repeaters + $levels + 1) % 2} { incr repeaters }
    set parked [new_net ${tree_name}_parked]
    foreach iterm $inputs { move_pin $iterm $parked }
    set net $input_net
    set cells 0
    if {$first_cell ne ""} {
        set net [place_tree_cell $first_cell ${trunk_name}_0 $start $net]
        incr cells
    }
    for {set step 1} {$step <= $repeaters} {incr step} {
        set share [expr {double($step) / ($repeaters + 1)}]
        set at [list [expr {$sx + $share * ($cx - $sx)}] [expr {$sy + $share * ($cy - $sy)}]]
        set net [place_tree_cell $clock_node_cell ${trunk_name}_$step $at $net]
        incr cells
    }
    set taps [build_node $box 0 $levels $inputs $tree_name $net]
    odb::dbNet_destroy $parked
    format "trunk of %d cells to (%.0f, %.0f), H-tree of %d levels over %.0f x %.0f um, %d taps" \
        $cells $cx $cy $levels [expr {$x1 - $x0}] [expr {$y1 - $y0}] $taps
}

# skew
# The taps and leaves carry different loads, and the H-tree's nodes move where cells or macros stand
# in the way, so the branches that reach their sinks early are slowed. Going down from the root, a
# tree cell whose sinks all arrive ahead of the tree's latest sink takes the next weaker size of its
# kind, as long as its latest sink stays within the tree's latest and its output edge stays sharp:
# within the node slew on the tree's own nets, and within the leaf slew on nets that reach sinks.
# A net still early by more than the skew aim after that gets pad cells before its driver.
proc pin_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    expr {$arrival eq "" || abs($arrival) > 1e6 ? "" : $arrival}
}

proc sink_arrival {iterm} { pin_arrival [pin_name $iterm] }

proc tree_output {inst} {
    foreach pin {X Y GCLK} {
        if {[$inst findITerm $pin] ne "NULL"} { return [$inst findITerm $pin] }
    }
    return NULL
}

# the nets that tree cells on a net drive
proc child_nets {net} {
    set below {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [regexp {__s?df|__dl[xr]} [[$inst getMaster] getName]]} continue
        set output [tree_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend below [$output getNet]
    }
    return $below
}

# earliest and latest sink arrival below a net
proc subtree_span {net} {
    set low 1e9
    set high -1e9
    set below [child_nets $net]
    foreach child $below {
        lassign [subtree_span $child] child_low child_high
        set low [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [tree_output [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] in $below} continue
        set arrival [sink_arrival $iterm]
        if {$arrival eq ""} continue
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    list $low $high
}

proc slow_net {net latest} {
    global clock_weaker clock_node_slew clock_leaf_slew resized
    set driver [$net getFirstOutput]
    set below [child_nets $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set name [$inst getName]
        set output [pin_name $driver]
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        set limit [expr {$loads > [llength $below] ? $clock_leaf_slew : $clock_node_slew}]
        lassign [subtree_span $net] low high
        while {$latest - $high > 0.02 && [dict exists $clock_weaker [[$inst getMaster] getName]]} {
            set master [[$inst getMaster] getName]
            replace_cell [get_cells $name] [dict get $clock_weaker $master]
            lassign [subtree_span $net] trial_low trial_high
            set slew [get_property [get_pins $output] slew_max_rise]
            if {$trial_high > $latest || $slew > $limit} {
                replace_cell [get_cells $name] $master
                break
            }
            set high $trial_high
            incr resized
        }
    }
    foreach child $below { slow_net $child $latest }
}

# delay of one pad cell before a tree pin, measured on a trial cell that is then taken out
proc pad_delay {cell pin at} {
    set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $at -buffer_name pad_trial \
        -net_name pad_trial_net]
    estimate_parasitics -placement
    set delay [expr {[get_property [get_pins [get_full_name $pad]/X] arrival_max_rise] -
                     [get_property [get_pins [get_full_name $pad]/A] arrival_max_rise]}]
    # an empty or unmatched name would make the command take out every buffer
    set name [get_full_name $pad]
    if {$name eq "" || [[ord::get_db_block] findInst $name] eq "NULL"} { error "clock balance: no trial cell $name" }
    remove_buffers $name
    estimate_parasitics -placement
    puts [format "clock balance: %s delays %.3f ns" $cell $delay]
    return $delay
}

proc pad_net {net latest} {
    global skew_aim pad_cells pad_delays built_buffers block dbu pad_count clock_name
    lassign [subtree_span $net] low high
    set need [expr {$latest - $skew_aim - $low}]
    set room [expr {$latest - $high}]
    set driver [$net getFirstOutput]
    if {$need > 0 && $room > 0 && $driver ne "NULL"} {
        set added 0.0
        set inst [$driver getInst]
        set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
        set box [$inst getBBox]
        set at [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set aim [expr {min($need, $room)}]
        foreach cell $pad_cells {
            if {![dict exists $pad_delays $cell]} { dict set pad_delays $cell [pad_delay $cell "[$inst getName]/$input" $at] }
            while {$added + [dict get $pad_delays $cell] <= $aim} {
                set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/$input"] -location $at \
                    -buffer_name ${clock_name}_pad -net_name ${clock_name}_pad_net]
                lappend built_buffers [$block findInst [get_full_name $pad]]
                incr pad_count
                set added [expr {$added + [dict get $pad_delays $cell]}]
            }
        }
        if {$added > 0} { estimate_parasitics -placement }
    }
    foreach child [child_nets $net] { pad_net $child $latest }
}

# Pads are placed only on estimated wires, at the clock tree stage.
proc balance_clock {clock switch pads} {
    global pad_count clock_name resized
    set clock_name $clock
    set root [root_net $switch]
    lassign [subtree_span $root] earliest latest
    set resized 0
    slow_net $root $latest
    lassign [subtree_span $root] sized_earliest sized_latest
    set pad_count 0
    if {$pads} {
        foreach child [child_nets $root] { pad_net $child $sized_latest }
    }
    lassign [subtree_span $root] padded_earliest padded_latest
    puts [format "clock balance: %s from %.3f to %.3f ns, %d cells resized to %.3f to %.3f ns, %d pad cells to %.3f to %.3f ns" \
        $clock $earliest $latest $resized $sized_earliest $sized_latest $pad_count $padded_earliest $padded_latest]
}
