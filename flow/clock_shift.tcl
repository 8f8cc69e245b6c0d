set multi_corner 1
source flow/open.tcl
source flow/clock_nets.tcl
set out $build/6_cts

read_db $out/func.odb
set ::clock_tree_built 1
read_sdc [dict get $modes shift]
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc centre_of {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Buffers a clock branch along the straight way from the port to a load pin, one buffer each
# spacing, inserted from the load back toward the port.
proc buffer_branch {load from spacing cell} {
    lassign [centre_of [[[ord::get_db_block] findITerm $load] getBBox]] x y
    lassign $from x0 y0
    set count [expr {int((abs($x - $x0) + abs($y - $y0)) / $spacing)}]
    for {set step $count} {$step >= 1} {incr step -1} {
        set share [expr {double($step) / ($count + 1)}]
        set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
            -location [list [expr {$x0 + $share * ($x - $x0)}] [expr {$y0 + $share * ($y - $y0)}]] \
            -buffer_name scan_clock_branch]
        set load "[get_full_name $inst]/A"
    }
    return $count
}

# scan clock branches
# scan_clk enters at the south edge and reaches the switches at the southwest corner and at the
# middle of the west and east edges, so each branch is buffered like a trunk.
set port [centre_of [lindex [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBoxes] 0]]
foreach {clock switch} $clock_roots { unset_dont_touch [get_cells $switch.u_scan_gate.u_cell] }
foreach {clock switch} $clock_roots {
    set added [buffer_branch "$switch.u_scan_gate.u_cell/CLK" $port $scan_clock_spacing $scan_clock_buffer]
    puts "shift balance: $added buffers toward $switch"
}
detailed_placement
estimate_parasitics -placement

# branch delays
# In shift each tree adds its own depth to the scan_clk branch before it. Delay cells on the
# branches of the shallower trees bring every tree to the deepest one's mean insertion delay, so
# that the chains shift with the same skew as a functional tree has.
set insertion {}
foreach {clock switch} $clock_roots { dict set insertion $switch [shift_insertion $switch] }
set target [tcl::mathfunc::max {*}[dict values $insertion]]
foreach {clock switch} $clock_roots {
    set load "$switch.u_scan_gate.u_cell/CLK"
    foreach cell $scan_delay_cells {
        while {[dict get $insertion $switch] < $target - $shift_balance_tolerance} {
            set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -buffer_name scan_clock_delay]
            estimate_parasitics -placement
            set delayed [shift_insertion $switch]
            if {$delayed > $target + $shift_balance_tolerance} {
                remove_buffers [get_full_name $inst]
                estimate_parasitics -placement
                break
            }
            dict set insertion $switch $delayed
        }
    }
    puts [format "shift balance: %s %.3f ns against %.3f ns" $switch [dict get $insertion $switch] $target]
}
foreach {clock switch} $clock_roots { set_dont_touch [get_cells $switch.u_scan_gate.u_cell] }
detailed_placement
estimate_parasitics -placement

# hold in shift
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose

write_db $out/$design.odb
write_def $out/$design.def
