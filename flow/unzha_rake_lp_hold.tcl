# hold repair
# Each margin covers the worst loss of hold slack at ff between the timing that its stage repairs on
# and sign-off's, over release 1.2's ends within 0.4 ns of their limit: 0.083 ns from the estimates
# of the tree stage, 0.074 ns from those of global routing and 0.054 ns from the ECO stage's
# extraction. The ECO stage repairs whatever the earlier stages leave short.
set hold_margin 0.085
set shift_hold_margin 0.085
if {$derivative_stage eq "flow/eco_shift.tcl"} { set shift_hold_margin 0.055 }
set eco_hold_margin 0.055

# paths between trees in shift
# scan_clk drives all three trees in shift, so the functional paths between them are timed there,
# and the ECO stage's trims move the trees against each other. Sign-off's extraction at tt reads
# these paths up to 0.124 ns shorter of hold than the ECO stage does, and the ECO's later repairs
# took up to 0.072 ns more, so their capturing registers keep 0.2 ns in the ECO stage's shift
# repair, given as hold uncertainty at their clock pins. A pin's uncertainty replaces the clock's.
set cross_tree_hold_margin 0.2
set shift_hold_uncertainty 0.05

dict append derivative_after flow/clock_distribution.tcl \n {
    if {$derivative_stage eq "flow/eco_shift.tcl"} {
        set tree_of {}
        foreach {clock switch} $clock_roots {
            lassign [clock_network [root_net $switch]] nets sinks
            foreach {iterm level} $sinks {
                set inst [$iterm getInst]
                if {[regexp {__s?e?df} [[$inst getMaster] getName]]} { dict set tree_of [$inst getName] $switch }
            }
        }

        # registers whose data inputs a register of another tree reaches through logic
        set captures {}
        foreach {clock switch} $clock_roots {
            set queue {}
            dict for {name tree} $tree_of {
                if {$tree ne $switch} continue
                foreach iterm [[$block findInst $name] getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
                }
            }
            set seen {}
            for {set index 0} {$index < [llength $queue]} {incr index} {
                set net [lindex $queue $index]
                if {[dict exists $seen [$net getId]]} continue
                dict set seen [$net getId] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [regexp {__s?e?df|__dl[xr]|__s?dlclkp} [$master getName]]} {
                        set name [$inst getName]
                        if {[[$iterm getMTerm] getName] in {D DE SCD} && [dict exists $tree_of $name]
                            && [dict get $tree_of $name] ne $switch} {
                            dict set captures $name $switch
                        }
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
                    }
                }
            }
        }
        if {![dict size $captures]} { error "hold: no register takes data from another tree" }

        set uncertainty [expr {$shift_hold_uncertainty + $cross_tree_hold_margin - $shift_hold_margin}]
        foreach name [dict keys $captures] {
            set inst [$block findInst $name]
            set clock_pin [expr {[$inst findITerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}]
            set_clock_uncertainty -hold $uncertainty [get_pins $name/$clock_pin]
        }
        puts [format "hold: %d registers take data from another tree, hold uncertainty %.3f ns at their clock pins" \
            [dict size $captures] $uncertainty]
    }
}
