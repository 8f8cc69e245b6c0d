set multi_corner 1
source flow/open.tcl
source flow/clock_nets.tcl
set out $build/9_eco
file mkdir $out

read_db $build/8_route/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc [dict get $modes shift]
source $platform/setRC.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# cells as routed, for the second session of the stage to tell what changed
set channel [open $out/routed_cells.txt w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $channel

# shift balance
# The balance of the clock tree stage was struck on estimated wires, and routing moves the long
# scan_clk branches most. The mean shift arrival of each tree is measured on the routed wires, and
# delay cells go before the switches of the earlier trees until they are within the tolerance of
# the latest. A delay cell's own delay is read from each one placed.
extract_for_timing $rc_rules_slow $out/shift.spef
set insertion {}
foreach {clock switch} $clock_roots { dict set insertion $switch [shift_insertion $switch] }
set target [tcl::mathfunc::max {*}[dict values $insertion]]
foreach {clock switch} $clock_roots {
    set gap [expr {$target - [dict get $insertion $switch]}]
    puts [format "shift balance after routing: %s %.3f ns, %.3f ns before the latest" $switch [dict get $insertion $switch] $gap]
    set load "$switch.u_scan_gate.u_cell/CLK"
    unset_dont_touch [get_cells $switch.u_scan_gate.u_cell]
    set gate [[$block findInst $switch.u_scan_gate.u_cell] getBBox]
    set at [list [expr {[$gate xMin] / double($dbu)}] [expr {[$gate yMin] / double($dbu)}]]
    set added {}
    foreach cell $scan_delay_cells {
        while {$gap > $shift_balance_tolerance} {
            set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location $at \
                -buffer_name scan_clock_trim -net_name scan_clock_trim]
            set name [get_full_name $inst]
            estimate_parasitics -placement
            set step [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
            # a cell that would pass the latest tree by more than the tolerance is taken out again
            if {$step > $gap + $shift_balance_tolerance} {
                if {[$block findInst $name] eq "NULL"} { error "shift balance: no trial cell $name" }
                remove_buffers $name
                break
            }
            set gap [expr {$gap - $step}]
            lappend added $cell
            set_dont_touch [get_cells $name]
        }
    }
    set_dont_touch [get_cells $switch.u_scan_gate.u_cell]
    puts [format "shift balance after routing: %s takes %s, %.3f ns left" $switch [expr {[llength $added] ? $added : "no cell"}] $gap]
}

# The trims are legalized beside their switches while every other cell stays where it was routed,
# and are then held, since the later repairs would otherwise move them away from the switch.
remove_fillers
set trims {}
foreach inst [$block getInsts] {
    if {[string match scan_clock_trim* [$inst getName]]} {
        lappend trims $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach inst $trims { $inst setPlacementStatus FIRM }

# hold in shift on the routed wires
# The trim cells' nets have no wires until the second session routes them, so shift keeps the
# wider margin of the clock tree stage.
extract_for_timing $rc_rules_fast $out/shift_fast.spef
repair_timing -hold -hold_margin $shift_hold_margin

write_db $out/shift.odb
