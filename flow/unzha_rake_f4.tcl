# unzha_rake_f4: the four-finger derivative with seven SRAM macros
# Read after flow/settings.tcl by every stage of the derivative (flow/derivative.tcl). What is not
# set here is release 1.1's setting. The outline was sized by the same 45% utilization at 1.6:1 for
# release 1.3's synthesis and is kept with its pins, and the macro rows, regions and scan chains
# come from the same scripts, which place the delay RAMs of the first half of the fingers and the
# even RAM north and the rest and the odd RAM south.
set design unzha_rake_f4

# outline and pins
set release_name "release 1.3"
set release_cell_area 503306.5
set release_utilization_tolerance 1.0
source flow/unzha_rake_f4_pins.tcl
source flow/release_outline.tcl

# regions
# With two delay RAMs in the south row, the odd RAM lies below the output FIFO RAM and the south
# fingers reach as far east as the north ones, so the release's combiner region, east of the south
# fingers and west of the FIFO RAM, has no width. The centre band between the north and south
# finger regions takes the decoder, the configuration FIFO and the combiner, west to east: the
# combiner between the fingers and the partial-sum RAMs, the configuration FIFO beside the decoder.
set f4_decoder_width 400.0
set f4_combiner_right_gap $macro_halo

proc f4_region_box {name left bottom right top} {
    global block dbu
    set region [$block findRegion $name]
    if {$region eq "NULL"} { error "regions: no region $name" }
    # a region's boundary can't be changed, so its groups move to a new region of the same name
    set groups [$region getGroups]
    foreach group $groups { $region removeGroup $group }
    odb::dbRegion_destroy $region
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach group $groups { $region addGroup $group }
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    puts [format "region %-13s moved to %.0f %.0f %.0f %.0f" $name $left $bottom $right $top]
}

dict set derivative_after flow/regions.tcl {
    lassign [dict get $regions decoder] centre_left centre_bottom finger_right centre_top
    set decoder_right [expr {$centre_left + $f4_decoder_width}]
    set configuration_left [expr {$decoder_right + $macro_halo}]
    set configuration_right [expr {$configuration_left + $configuration_region_width}]
    set combiner_left [expr {$configuration_right + $macro_halo}]
    set combiner_right [expr {$fifo_left - $f4_combiner_right_gap}]
    f4_region_box decoder $centre_left $centre_bottom $decoder_right $centre_top
    f4_region_box configuration $configuration_left $centre_bottom $configuration_right $centre_top
    f4_region_box combiner $combiner_left $centre_bottom $combiner_right $centre_top
}

# core_clk skew on the routed wires
# In the routed layout of release 1.3 at commit e6bad84 the 32 read_word registers of finger 3's
# delay RAM, behind their clock gate's two leaf buffers, ended 0.630 ns before the latest core_clk
# sink at ss (limit 0.6), since the clock balance after routing sizes the tree's own cells but not
# the gated leaves. When the functional session of the last stage (flow/eco.tcl) has read the
# shift session's database, each leaf buffer whose every sink lies more than f4_skew_goal before
# the latest sink takes delay cells before it, where it stands, until its earliest sink is within
# the goal. That session's repairs then see the new cells, and its legalization and routing take
# them with the other changed cells and nets.
set f4_skew_goal 0.5
set f4_skew_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}

proc f4_core_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        if {"core_clk" ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        dict set arrivals [get_full_name $pin] $arrival
    }
    return $arrivals
}

proc f4_trim_core_clock {} {
    global modes rc_rules_slow build f4_skew_goal f4_skew_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::clock_tree_built 1
    read_sdc [dict get $modes func]
    extract_for_timing $rc_rules_slow $build/9_eco/skew.spef
    set arrivals [f4_core_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set floor [expr {$latest - $f4_skew_goal}]
    # the leaf buffers with a sink before the floor, with their earliest sink
    set leaves {}
    set late_leaves {}
    dict for {pin arrival} $arrivals {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
        if {$driver eq ""} continue
        set leaf [get_full_name [get_cells -of_objects $driver]]
        if {![regexp {__clkbuf} [get_property [get_cells $leaf] ref_name]]} continue
        if {$arrival >= $floor} { dict set late_leaves $leaf 1; continue }
        if {![dict exists $leaves $leaf] || $arrival < [dict get $leaves $leaf]} { dict set leaves $leaf $arrival }
    }
    puts [format "core_clk skew: latest sink %.3f ns, %d leaves with every sink before %.3f ns" $latest [dict size $leaves] $floor]
    set added 0
    dict for {leaf earliest} $leaves {
        if {[dict exists $late_leaves $leaf]} {
            puts [format "core_clk skew: %s has sinks on both sides of %.3f ns, left as it is" $leaf $floor]
            continue
        }
        set gap [expr {$floor - $earliest}]
        set box [[$block findInst $leaf] getBBox]
        set at [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set cells {}
        set feed [get_nets -of_objects [get_pins $leaf/A]]
        unset_dont_touch [get_cells $leaf]
        unset_dont_touch $feed
        foreach cell $f4_skew_cells {
            while {$gap > 0} {
                set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $leaf/A] -location $at \
                    -buffer_name core_clock_trim -net_name core_clock_trim]
                set name [get_full_name $inst]
                estimate_parasitics -placement
                set step [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
                # a cell that would take the leaf past the latest sink is taken out again
                if {$step > $gap + $f4_skew_goal} {
                    remove_buffers $name
                    break
                }
                set gap [expr {$gap - $step}]
                lappend cells $cell
                incr added
                set_dont_touch [get_cells $name]
            }
        }
        set_dont_touch [get_cells $leaf]
        set_dont_touch [get_nets -of_objects [get_pins $leaf/A]]
        set_dont_touch $feed
        puts [format "core_clk skew: %s, earliest sink %.3f ns, latest %.3f ns, takes %s, %.3f ns left" \
            $leaf $earliest $latest [expr {[llength $cells] ? $cells : "no cell"}] [expr {max($gap, 0.0)}]]
    }
    puts "core_clk skew: $added trims before the leaves"
}

# the functional session of the last stage trims the tree right after it reads its database
if {$derivative_stage eq "flow/eco.tcl"} {
    dict set derivative_after flow/open.tcl {
        rename read_db f4_read_db
        proc read_db {args} {
            f4_read_db {*}$args
            rename read_db {}
            rename f4_read_db read_db
            f4_trim_core_clock
        }
    }
}
