# clock trees
# fab_clk's tree is built by the same script as the other two, so that a clock gate on fab_clk
# gets a balanced leaf like the others. Its sinks east of far_x take the branch beside the switch,
# and those of the configuration FIFO the trunk and the main H-tree.
set own_tree_clocks {core_clk mod_clk fab_clk}

# leaves
# A leaf takes as many sinks as a clkbuf_16 drives within the leaf slew. A part is halved while its
# trial leaf net, on estimated wires, loads more than leaf_load_limit, or while it breaks the count
# and span below. At ss a clkbuf_16 reaches 0.19 ns at about 0.105 pF from a 0.2 ns edge, and the
# limit keeps about 15% of that for the wire's resistance, a slower input and the routed wire.
set leaf_sinks 40
set leaf_span 200.0
set leaf_load_limit 0.09
# Every leaf then takes the smallest of these whose edge stays within clock_leaf_slew at its
# output and at each pin it drives.
set leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Gated SRAM ports
# A gated SRAM port is a leaf of its own with one sink, which the sizing makes a clkbuf_4, and the
# balance had no weaker size for it: in run lp2 those ports reached their pins up to 0.6 ns ahead of
# core_clk's latest sink, and the tree's skew came to 0.66 ns. A clkbuf_4 leaf may be slowed on to
# clkbuf_2. In run lp3a that was as far as the leaf slew let the balance go, the branches above those
# leaves were clkinv_2 already, and the odd partial-sum RAM's pin came 0.60 ns ahead of the latest
# sink at the clock tree stage. After routing the earliest SRAM pin was 0.74 ns ahead (the tree's
# skew), since the registers' long leaf wires grow more on extraction than the macros' short ones. So each gated SRAM port's leaf also
# gets a clkbuf_2 pad between its gate and itself (pad_gated_macros below): the pad drives one leaf
# input, within the node slew, and the balance slows it through clkbuf_1 and the delay buffers, at
# the clock tree stage and again on the extracted wires of the ECO stage.
dict set clock_weaker sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
set macro_pad_cell sky130_fd_sc_hd__clkbuf_2

# H-tree nodes
# Going up from the taps, each node may take the smallest of clock_node_sizes whose edge stays
# within clock_node_size_slew. Sized so from clkinv_4 up, the nodes saved 0.17 mW on the estimated
# wires, went back to clkinv_16 on the extracted wires of the ECO stage, and put mod_clk's root and
# first level over their budget lines, so the nodes keep clkinv_16.
set clock_node_sizes {sky130_fd_sc_hd__clkinv_16}
set clock_node_size_slew 0.20

dict set derivative_after flow/clock_distribution.tcl {
    # Estimates leave out the wires of ideal clock nets, which the trial leaves need, so the clocks
    # are propagated from here on rather than after the trees are built.
    set_propagated_clock [all_clocks]

    proc leaf_load {items} {
        global block clock_tree_buffer
        set pins [lmap item $items {pin_name [lindex $item 0]}]
        set trial [insert_buffer -buffer_cell $clock_tree_buffer -load_pins [get_pins $pins] -location [centre $items] \
            -buffer_name leaf_trial -net_name leaf_trial_net]
        # an empty or unmatched name would make the command take out every buffer
        set name [get_full_name $trial]
        if {$name eq "" || [$block findInst $name] eq "NULL"} { error "clock tree: no trial leaf $name" }
        set net [[[$block findInst $name] findITerm X] getNet]
        set load [[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max]
        remove_buffers $name
        expr {$load * 1e12}
    }

    proc leaf_parts {items most span} {
        global leaf_load_limit
        set count [llength $items]
        set reach [expr {$span * (2.0 - double($count) / $most)}]
        if {$count < 2 || ($count <= $most && [extent $items] <= $reach && [leaf_load $items] <= $leaf_load_limit)} {
            return [list $items]
        }
        set parts {}
        foreach half [split_halves $items] { lappend parts {*}[leaf_parts $half $most $span] }
        return $parts
    }

    proc worst_slew {inst} {
        set output [tree_output $inst]
        set worst 0.0
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm ne $output && ![$iterm isInputSignal]} continue
            set pin [get_pins [pin_name $iterm]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        return $worst
    }

    # smallest of the sizes within the slew; the largest stays, and an empty result, when none is
    proc size_within {inst sizes limit} {
        set name [$inst getName]
        foreach size $sizes {
            if {[[$inst getMaster] getName] ne $size} { replace_cell [get_cells $name] $size }
            if {[worst_slew $inst] <= $limit} { return $size }
        }
        return ""
    }

    proc is_leaf {inst} {
        set output [tree_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
        set net [$output getNet]
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        expr {$loads > [llength [child_nets $net]]}
    }

    proc size_tree {clock switch} {
        global leaf_buffers clock_leaf_slew clock_node_sizes clock_node_size_slew
        lassign [clock_network [root_net $switch]] nets sinks
        set leaves {}
        set nodes {}
        foreach net [dict keys $nets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__clkbuf_} $master] && [is_leaf $inst]} {
                lappend leaves $inst
            } elseif {[regexp {__clkinv_} $master] && [regexp "^${clock}(_far)?_h(_\[01\])*\$" [$inst getName]]} {
                lappend nodes [list $inst [regexp -all {_[01]} [string range [$inst getName] [string length $clock] end]]]
            }
        }
        set leaf_sizes {}
        set leaves_over 0
        foreach leaf $leaves {
            if {[size_within $leaf $leaf_buffers $clock_leaf_slew] eq ""} { incr leaves_over }
            dict incr leaf_sizes [string map {sky130_fd_sc_hd__ {}} [[$leaf getMaster] getName]]
        }

        # Deeper nodes first, so that each node sees its children's inputs. A parent made smaller
        # slows its children's input edges, so the nodes are checked again, upward only.
        set nodes [lmap entry [lsort -integer -decreasing -index 1 $nodes] {lindex $entry 0}]
        foreach node $nodes { size_within $node $clock_node_sizes $clock_node_size_slew }
        for {set pass 0} {$pass < 4} {incr pass} {
            set grown 0
            foreach node $nodes {
                if {[worst_slew $node] <= $clock_node_size_slew} continue
                set index [lsearch $clock_node_sizes [[$node getMaster] getName]]
                if {$index < 0 || $index == [llength $clock_node_sizes] - 1} continue
                size_within $node [lrange $clock_node_sizes [expr {$index + 1}] end] $clock_node_size_slew
                incr grown
            }
            if {!$grown} break
        }
        set node_sizes {}
        set full_nodes 0
        foreach node $nodes {
            dict incr node_sizes [string map {sky130_fd_sc_hd__ {}} [[$node getMaster] getName]]
            if {[worst_slew $node] > $clock_node_size_slew} { incr full_nodes }
        }
        puts [format "clock sizing: %s, %d leaves (%s), %d H-tree nodes (%s, %d of them over %.2f ns at full size)" \
            $clock [llength $leaves] [sizes_text $leaf_sizes] [llength $nodes] [sizes_text $node_sizes] $full_nodes $clock_node_size_slew]
        if {$leaves_over} {
            puts [format "clock sizing: %s has %d leaves over the leaf slew of %.2f ns at full size" $clock $leaves_over $clock_leaf_slew]
        }
    }

    proc sizes_text {counts} {
        join [lmap size [lsort [dict keys $counts]] {format "%d %s" [dict get $counts $size] $size}] ", "
    }

    # The leaves and nodes are sized before each balance, on the wires of that stage: estimated at
    # the clock tree stage, extracted at the ECO stage after the cells went back to full size.
    rename balance_clock release_balance_clock
    proc balance_clock {clock switch pads} {
        size_tree $clock $switch
        if {$pads} { pad_gated_macros $clock $switch }
        release_balance_clock $clock $switch $pads
    }

    # A pad goes between the gate and the leaf of each SRAM clock pin that a gated leaf drives. A pad
    # that puts its pin past the tree's latest sink, on the estimated wires, is taken out again.
    proc pad_gated_macros {clock switch} {
        global block dbu built_buffers macro_pad_cell
        set root [root_net $switch]
        lassign [clock_network $root] nets sinks
        lassign [subtree_span $root] earliest latest
        set padded 0
        foreach {iterm level} $sinks {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set leaf [$driver getInst]
            if {![regexp {__clkbuf_} [[$leaf getMaster] getName]] || [$leaf findITerm A] eq "NULL"} continue
            set input [[$leaf findITerm A] getNet]
            if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} continue
            if {![regexp {__s?dlclkp_} [[[[$input getFirstOutput] getInst] getMaster] getName]]} continue
            set before [sink_arrival $iterm]
            set box [$leaf getBBox]
            set at [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            set pad [insert_buffer -buffer_cell $macro_pad_cell -load_pins [get_pins [$leaf getName]/A] -location $at \
                -buffer_name ${clock}_macro_pad -net_name ${clock}_macro_pad_net]
            # an empty or unmatched name would make the command take out every buffer
            set name [get_full_name $pad]
            if {$name eq "" || [$block findInst $name] eq "NULL"} { error "clock macro pad: no cell $name" }
            estimate_parasitics -placement
            set after [sink_arrival $iterm]
            if {$after > $latest} {
                remove_buffers $name
                estimate_parasitics -placement
                puts [format "clock macro pad: %s %s taken out, pin %.3f ns past the latest %.3f ns" \
                    $clock [pin_name $iterm] $after $latest]
                continue
            }
            lappend built_buffers [$block findInst $name]
            incr padded
            puts [format "clock macro pad: %s %s from %.3f to %.3f ns, latest %.3f ns" $clock [pin_name $iterm] $before $after $latest]
        }
        puts "clock macro pad: $clock, $padded pads"
    }
}
