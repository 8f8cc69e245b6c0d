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
set routed_masters {}
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
close $channel

# clock balance on the routed wires
# The trees were balanced on estimated wires, which read every stage of the H-trees 10 to 20%
# faster than the extracted ones. The cells of the own trees go back to their full sizes and are
# balanced again on the extracted wires, and the resized cells are legalized with the trims below.
source flow/clock_distribution.tcl
extract_for_timing $rc_rules_slow $out/clock.spef
set resized_cells {}
foreach {clock switch} $clock_roots {
    if {$clock ni $own_tree_clocks} continue
    lassign [clock_network [root_net $switch]] nets sinks
    set tree_cells {}
    foreach net [dict keys $nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {__clk(inv|buf|dlybuf)} [[$inst getMaster] getName]]} continue
        lappend tree_cells $inst
        unset_dont_touch [get_cells [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_strongest $master]} { replace_cell [get_cells [$inst getName]] [dict get $clock_strongest $master] }
    }
    balance_clock $clock $switch 0
    foreach inst $tree_cells {
        set_dont_touch [get_cells [$inst getName]]
        if {[[$inst getMaster] getName] ne [lindex [dict get $routed_masters [$inst getName]] 0]} { lappend resized_cells $inst }
    }
}
puts "clock balance after routing: [llength $resized_cells] cells of a size other than routed"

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

# The trims are legalized beside their switches, and the resized tree cells where they stand, while
# every other cell stays where it was routed. The trims are then held, since the later repairs would
# otherwise move them away from the switch.
remove_fillers
set trims {}
foreach inst [$block getInsts] {
    if {[string match scan_clock_trim* [$inst getName]]} {
        lappend trims $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized_cells} {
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
