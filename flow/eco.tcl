set multi_corner 1
source flow/open.tcl
set out $build/9_eco

read_db $out/shift.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [dict get $modes func]
source $platform/setRC.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# slew, load and fanout on the routed wires
# The test pins stand under case analysis in both modes, which hides the nets behind them, the
# chain inputs among them, so the case is lifted for the repair.
extract_for_timing $rc_rules_slow $out/func.spef
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
repair_design
read_sdc [dict get $modes func]

# hold in the functional mode on the routed wires
# Hold cells of the shift session can sit on functional paths near their setup limit, so setup is
# mended by sizing alone, with no buffer taken out, and hold is checked again after it. The hold
# cells stand at the driver's end of their nets, so slew and load are repaired once more behind them.
extract_for_timing $rc_rules_fast $out/func_fast.spef
repair_timing -hold -hold_margin $eco_hold_margin
extract_for_timing $rc_rules_slow $out/func.spef
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $eco_setup_margin
extract_for_timing $rc_rules_fast $out/func_fast.spef
repair_timing -hold -hold_margin $eco_hold_margin
extract_for_timing $rc_rules_slow $out/func.spef
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# legal places for the new and changed cells alone
# Cells as they stood before stay locked while the new and changed ones are legalized, and every
# net on a new or changed cell loses its wires, which the router takes again.
proc place_changed {before} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [llength $changed] cells new or changed, [dict size $touched] nets routed again"
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

set routed {}
set channel [open $out/routed_cells.txt r]
while {[gets $channel line] >= 0} { dict set routed [lindex $line 0] [lrange $line 1 end] }
close $channel
remove_fillers
place_changed $routed

dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# the new wires
# The cells placed by the repairs take their final wires only now, so slew, load and setup are read
# once more on the routed wires and mended by sizing and buffering, and the router takes the
# changed nets again.
extract_for_timing $rc_rules_slow $out/func.spef
set before [cell_places]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set worst [sta::worst_slack -max]
puts [format "eco: worst setup slack %.3f ns on the routed wires" $worst]
if {$worst < $eco_setup_margin} { repair_timing -setup -sequence size -setup_margin $eco_setup_margin }
if {[cell_places] ne $before} {
    place_changed $before
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/congestion.rpt -verbose
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    extract_for_timing $rc_rules_slow $out/func.spef
    puts [format "eco: worst setup slack %.3f ns after the second routing" [sta::worst_slack -max]]
}

write_verilog $out/$design.v
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/$design.odb
write_def $out/$design.def
