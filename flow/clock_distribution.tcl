# functional clock trees
# Each tree is built here from the placement. A net of the tree is split into four parts of equal
# sink count, each part again, until a part holds no more than a leaf's sinks, and every part gets
# one buffer at the centre of what it drives. A clock gate counts with the sinks behind it, so it
# takes the place of a buffer at the level where its branch has the size of the others, and the
# levels below it are built the same way. The switch reaches the top of its tree over a trunk.

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc is_clock_gate {iterm} {
    expr {[regexp {__s?dlclkp_\d+$} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

proc pin_location {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# An item is {pin x y sinks}.
proc items_weight {items} {
    set total 0
    foreach item $items { incr total [lindex $item 3] }
    return $total
}

proc weighted_centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        lassign $item pin px py weight
        set x [expr {$x + $weight * $px}]
        set y [expr {$y + $weight * $py}]
    }
    set total [items_weight $items]
    list [expr {$x / $total}] [expr {$y / $total}]
}

# halves of equal sink count, cut across the longer side
proc split_halves {items} {
    if {[llength $items] < 2} { return [list $items] }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[items_weight $sorted] / 2.0}]
    set running 0
    set count 0
    foreach item $sorted {
        set weight [lindex $item 3]
        if {$count && $running + $weight / 2.0 > $half} break
        incr running $weight
        incr count
    }
    if {$count == [llength $sorted]} { set count [expr {$count - 1}] }
    list [lrange $sorted 0 [expr {$count - 1}]] [lrange $sorted $count end]
}

# width and height of the box around the items
proc extent {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# A leaf's sinks are split in halves until each part spans no more than the leaf span, so that
# every leaf net stays short enough for a sharp edge at the registers.
proc compact_parts {items} {
    global leaf_span
    if {[llength $items] < 2 || [extent $items] <= $leaf_span} { return [list $items] }
    set parts {}
    foreach half [split_halves $items] { lappend parts {*}[compact_parts $half] }
    return $parts
}

# one leaf buffer for each compact part of the items
proc drive_leaves {items name} {
    set inputs {}
    set index 0
    foreach part [compact_parts $items] {
        lappend inputs [drive_items $part ${name}_leaf$index]
        incr index
    }
    return $inputs
}

proc quarters {items} {
    set parts {}
    foreach half [split_halves $items] {
        foreach part [split_halves $half] {
            if {[llength $part]} { lappend parts $part }
        }
    }
    return $parts
}

# A node whose wires would load it past the limit gets a repeater at the start of each long
# branch, so that it drives short stubs with a sharp edge and each repeater drives one branch. A
# branch longer than two reaches gets a further repeater every reach.
proc repeat_long_branches {items centre name} {
    global node_load_limit wire_capacitance branch_reach clock_tree_buffer built_buffers block
    lassign $centre x0 y0
    set load 0.0
    foreach item $items {
        lassign $item pin x y weight
        set load [expr {$load + (abs($x - $x0) + abs($y - $y0)) * $wire_capacitance}]
    }
    if {$load <= $node_load_limit} { return $items }
    set repeated {}
    set index 0
    foreach item $items {
        lassign $item pin x y weight
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$length < $branch_reach / 4.0} {
            lappend repeated $item
            continue
        }
        set shares [list [expr {10.0 / $length}]]
        for {set step 1} {$step * $branch_reach < $length - $branch_reach} {incr step} {
            lappend shares [expr {$step * $branch_reach / $length}]
        }
        foreach share [lreverse $shares] {
            set at [list [expr {$x0 + $share * ($x - $x0)}] [expr {$y0 + $share * ($y - $y0)}]]
            set inst [insert_buffer -buffer_cell $clock_tree_buffer -load_pins [get_pins [pin_name $pin]] \
                -location $at -buffer_name ${name}_repeater_$index -net_name ${name}_repeater_${index}_net]
            set db_inst [$block findInst [get_full_name $inst]]
            lappend built_buffers $db_inst
            set pin [$db_inst findITerm A]
            incr index
        }
        lappend repeated [list $pin $x0 $y0 $weight]
    }
    return $repeated
}

# one buffer before the pins of the items, at their weighted centre; returns its input as an item
proc drive_items {items name} {
    global clock_tree_buffer built_buffers block
    set centre [weighted_centre $items]
    set items [repeat_long_branches $items $centre $name]
    set pins [lmap item $items {pin_name [lindex $item 0]}]
    set inst [insert_buffer -buffer_cell $clock_tree_buffer -load_pins [get_pins $pins] \
        -location $centre -buffer_name $name -net_name ${name}_net]
    set db_inst [$block findInst [get_full_name $inst]]
    lappend built_buffers $db_inst
    list [$db_inst findITerm A] {*}$centre [items_weight $items]
}

# The inputs that a net's driver takes for these items, each a buffer or one item. A gate that
# holds at least a sixteenth of the sinks is driven from here, beside the quarters of the rest:
# with the buffer behind it, it then reaches its sinks over as many levels as the quarters do.
proc build_level {items name} {
    global leaf_sinks gate_pull_ratio
    set weight [items_weight $items]
    if {$weight <= $leaf_sinks} { return $items }
    set inputs {}
    set rest {}
    foreach item $items {
        if {[is_clock_gate [lindex $item 0]] && [lindex $item 3] * $gate_pull_ratio >= $weight} {
            lappend inputs $item
        } else {
            lappend rest $item
        }
    }
    if {![llength $rest]} { return $inputs }
    if {[items_weight $rest] <= $leaf_sinks} {
        return [concat $inputs [drive_leaves $rest ${name}]]
    }

    set index 0
    foreach part [quarters $rest] {
        if {[llength $part] == 1} {
            lappend inputs [lindex $part 0]
        } elseif {[items_weight $part] <= $leaf_sinks} {
            lappend inputs {*}[drive_leaves $part ${name}_$index]
        } else {
            lappend inputs [drive_items [build_level $part ${name}_$index] ${name}_$index]
        }
        incr index
    }
    return $inputs
}

# Builds the tree below a net, gates first, and returns the net's sink count.
proc build_net {net name} {
    global clock_gate_cell gate_count dbu leaf_sinks
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set weight 1
        if {[is_clock_gate $iterm]} {
            set gate [$iterm getInst]
            replace_cell [get_cells [$gate getName]] $clock_gate_cell
            set weight [build_net [[$gate findITerm GCLK] getNet] ${name}_gate[incr gate_count]]
        }
        lappend items [list $iterm {*}[pin_location $iterm] $weight]
    }
    if {![llength $items]} { return 0 }
    set inputs [build_level $items $name]

    # A gate stands at the centre of what it drives. One that drives more than one input gets a
    # buffer of the tree beside it, since the gate's own output is too weak for the wires, and a
    # gate's own sinks go on compact leaves behind that buffer.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {__s?dlclkp_\d+$} [[[$driver getInst] getMaster] getName]]} {
        lassign [weighted_centre $inputs] x y
        [$driver getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        if {[llength $inputs] > 1 && [items_weight $inputs] <= $leaf_sinks} {
            set leaves [drive_leaves $inputs ${name}_gate_output]
            if {[llength $leaves] > 1} { drive_items $leaves ${name}_gate_output }
        } elseif {[llength $inputs] > 1} {
            drive_items $inputs ${name}_gate_output
        }
    }
    return [items_weight $items]
}

proc build_clock {clock switch} {
    global trunk_reach dbu block clock_tree_buffer built_buffers
    set root [[$block findInst $switch.u_clock_or] findITerm X]
    set sinks [build_net [$root getNet] ${clock}_tree]

    # trunk from the switch to the centre of the top level, one buffer at the switch and one more
    # for each further reach
    set tops {}
    foreach iterm [[$root getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend tops $iterm }
    }
    set items [lmap iterm $tops {list $iterm {*}[pin_location $iterm] 1}]
    set centre [weighted_centre $items]
    lassign $centre x y
    lassign [pin_location $root] x0 y0
    set count [expr {int((abs($x - $x0) + abs($y - $y0)) / $trunk_reach)}]
    set pins [lmap item [repeat_long_branches $items $centre ${clock}_top] {pin_name [lindex $item 0]}]
    for {set step $count} {$step >= 0} {incr step -1} {
        set share [expr {double($step) / ($count + 1)}]
        set inst [insert_buffer -buffer_cell $clock_tree_buffer -load_pins [get_pins $pins] \
            -location [list [expr {$x0 + $share * ($x - $x0)}] [expr {$y0 + $share * ($y - $y0)}]] \
            -buffer_name ${clock}_trunk_$step -net_name ${clock}_trunk_${step}_net]
        lappend built_buffers [$block findInst [get_full_name $inst]]
        set pins [list [get_full_name $inst]/A]
    }
    puts [format "clock tree: %s, %d sinks, %d inputs at the top, trunk of %d buffers to (%.0f, %.0f)" \
        $clock $sinks [llength $tops] [expr {$count + 1}] $x $y]
}

# skew
# Branches end at different depths and distances, so the branches that reach their sinks early
# are padded. Going down from the root, a net whose earliest sink lies more than the skew aim
# ahead of the tree's latest sink gets delay cells before its driver, as many as its own latest
# sink allows without passing the tree's latest, and the nets below it count that delay in.
proc sink_arrival {iterm} {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    expr {$arrival eq "" || abs($arrival) > 1e6 ? "" : $arrival}
}

# earliest and latest sink arrival below a net, with the nets below it in branches
proc subtree_span {net} {
    global span children
    set name [$net getName]
    set low 1e9
    set high -1e9
    set below {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm GCLK]}]
        if {$output ne "NULL" && [[$iterm getMTerm] getName] in {A CLK} && [$output getNet] ne "NULL"
            && ![[$inst getMaster] isBlock] && ![regexp {__s?df|__dl[xr]} [[$inst getMaster] getName]]} {
            set child [$output getNet]
            lappend below $child
            lassign [subtree_span $child] child_low child_high
            set low [expr {min($low, $child_low)}]
            set high [expr {max($high, $child_high)}]
        } else {
            set arrival [sink_arrival $iterm]
            if {$arrival eq ""} continue
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
        }
    }
    dict set span $name [list $low $high]
    dict set children $name $below
    list $low $high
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

proc pad_net {net offset latest} {
    global span children skew_aim pad_cells pad_delays built_buffers block dbu pad_count clock_name
    lassign [dict get $span [$net getName]] low high
    set need [expr {$latest - $skew_aim - ($low + $offset)}]
    set room [expr {$latest - ($high + $offset)}]
    set added 0.0
    set driver [$net getFirstOutput]
    if {$need > 0 && $room > 0 && $driver ne "NULL"} {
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
    }
    foreach child [dict get $children [$net getName]] { pad_net $child [expr {$offset + $added}] $latest }
}

proc balance_clock {clock switch} {
    global span children pad_count clock_name
    set clock_name $clock
    estimate_parasitics -placement
    set span {}
    set children {}
    set root [root_net $switch]
    lassign [subtree_span $root] earliest latest
    set pad_count 0
    foreach child [dict get $children [$root getName]] { pad_net $child 0.0 $latest }
    puts [format "clock balance: %s from %.3f to %.3f ns, %d pad cells" $clock $earliest $latest $pad_count]
}
