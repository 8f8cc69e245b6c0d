set multi_corner 1
source flow/open.tcl
source flow/clock_nets.tcl
set out $build/6_cts
file mkdir $out

read_db $build/5_place_detail/$design.odb
read_sdc [dict get $modes func]
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock switches at their pins
# Global placement pulls each switch toward the middle of its tree. Moved to the pin, the switch
# starts the tree at the edge, and its clock inverter drives the first stretch of the trunk.
set inset [expr {round($switch_inset * $dbu)}]
foreach {clock switch} $clock_roots {
    set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - 4 * $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach inst [$block getInsts] {
        if {![string match "$switch.*" [$inst getName]]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# switch cells
# The tree builder would pull the switch back toward its loads, copy its cells and size them down,
# so the switch cells are sized once here and then held.
foreach {clock switch} $clock_roots {
    foreach {cell master} $switch_cells {
        replace_cell [get_cells $switch.$cell] $master
        set_dont_touch [get_cells $switch.$cell]
        [$block findInst $switch.$cell] setPlacementStatus FIRM
    }
}
estimate_parasitics -placement

# trees
# The trees of core_clk and mod_clk come from the project's own script, which places every cell,
# and are then held against the repairs. fab_clk's few hundred sinks at the east edge have no
# clock gates, and the tree builder balances them closely.
source flow/clock_distribution.tcl
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set built_buffers {}
set pad_delays {}
set builder_nets {}
foreach {clock switch} $clock_roots {
    if {$clock in $own_tree_clocks} {
        build_clock $clock $switch
    } else {
        # the builder takes the nets behind the clock gates only when they are named
        lassign [clock_network [root_net $switch]] nets sinks
        foreach net [dict keys $nets] {
            set driver [$net getFirstOutput]
            if {$net eq [root_net $switch] || [regexp {__s?dlclkp_} [[[$driver getInst] getMaster] getName]]} {
                lappend builder_nets [$net getName]
            }
        }
    }
}
set_propagated_clock [all_clocks]
detailed_placement
foreach {clock switch} $clock_roots {
    if {$clock in $own_tree_clocks} {
        estimate_parasitics -placement
        balance_clock $clock $switch 1
    }
}
foreach inst $built_buffers { set_dont_touch [get_cells [$inst getName]] }
foreach {clock switch} $clock_roots {
    if {$clock ni $own_tree_clocks} continue
    lassign [clock_network [root_net $switch]] nets sinks
    foreach net [dict keys $nets] { set_dont_touch [get_nets [$net getName]] }
}
puts "clock tree: [llength $built_buffers] buffers of the own trees"
if {[llength $builder_nets]} {
    set_cts_config -skip_nets [dict keys $clock_roots]
    clock_tree_synthesis -clk_nets $builder_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -apply_ndr none {*}$tree_options
}

# trunks
# Nets of a tree that reach no sink are its trunk. They take double width and spacing, and the
# clock layer range keeps them on met3 and met4.
set trunk_nets 0
foreach {clock switch} $clock_roots {
    lassign [clock_network [root_net $switch]] nets sinks
    set fed {}
    foreach {iterm level} $sinks { dict set fed [[$iterm getNet] getName] 1 }
    foreach net [dict keys $nets] {
        if {[dict exists $fed [$net getName]]} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "clock tree: $trunk_nets trunk nets under clock_trunk"
detailed_placement

# slew and load
# The tree moves each clock gate to the centre of its registers, which stretches the enable nets
# behind the gates, so slew and load are repaired again. The test pins (test_mode, scan_en,
# scan_in) stand under case analysis, which hides the slew of every net behind them (the scan_en
# tree, the reset bypass selects, the switch enables, the chain inputs), so their case is lifted
# for the repair and the constraints are read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc [dict get $modes func]
detailed_placement

# repair with the built tree
# Port budgets count from the mean clock arrival, which the constraints read afresh now that the
# tree stands.
set ::clock_tree_built 1
read_sdc [dict get $modes func]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $out/func.odb
