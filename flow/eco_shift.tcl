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
extract_for_timing $platform/rcx_patterns.rules $out/shift.spef
set insertion {}
foreach {clock switch} $clock_roots { dict set insertion $switch [shift_insertion $switch] }
set target [tcl::mathfunc::max {*}[dict values $insertion]]
set delay_cell [lindex $scan_delay_cells 0]
foreach {clock switch} $clock_roots {
    set gap [expr {$target - [dict get $insertion $switch]}]
    puts [format "shift balance after routing: %s %.3f ns, %.3f ns before the latest" $switch [dict get $insertion $switch] $gap]
    set load "$switch.u_scan_gate.u_cell/CLK"
    unset_dont_touch [get_cells $switch.u_scan_gate.u_cell]
    set gate [[$block findInst $switch.u_scan_gate.u_cell] getBBox]
    set at [list [expr {[$gate xMin] / double($dbu)}] [expr {[$gate yMin] / double($dbu)}]]
    set added 0
    while {$gap > $shift_balance_tolerance && $added < 8} {
        set inst [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $load] -location $at \
            -buffer_name scan_clock_trim -net_name scan_clock_trim]
        estimate_parasitics -placement
        set step [expr {[get_property [get_pins [get_full_name $inst]/X] arrival_max_rise] -
                        [get_property [get_pins [get_full_name $inst]/A] arrival_max_rise]}]
        set gap [expr {$gap - $step}]
        incr added
    }
    set_dont_touch [get_cells $switch.u_scan_gate.u_cell]
    puts [format "shift balance after routing: %s takes %d delay cells" $switch $added]
}

# hold in shift on the routed wires
extract_for_timing $platform/rcx_patterns.rules $out/shift.spef
repair_timing -hold -hold_margin $eco_hold_margin

write_db $out/shift.odb
