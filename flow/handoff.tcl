set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
set build $::env(FLOW_BUILD)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set_thread_count $::env(THREADS)

# design at this corner alone
# With the slow corner also loaded, the fast view took 6.13 ns from fab_clk to s_axis_tready for
# 2.10, so each corner has a session of its own.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $build/views/*.lef]] { read_lef $lef }
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $build/views/*.lib]] { read_liberty $lib }
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# views that do not depend on the corner
if {$corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
    write_db $out/$design.odb
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 \
        sky130_fd_sc_hd__fill_1} $out/$design.v

    # abstract
    # The writer covers every layer from nwell to met5 over the whole block. The block is closed on
    # li1 to met4, and on met5 only the straps of the grid are kept out, ending where the supply pins
    # begin, so the top can route met5 between them and reach every pin.
    write_abstract_lef -bloat_occupied_layers $out/$design.lef.full
    set die [$block getDieArea]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "met5"} {
                    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                foreach pin $pin_boxes {
                    lassign $pin px1 py1 px2 py2
                    if {$py2 <= $y1 || $py1 >= $y2 || $px2 <= $x1 || $px1 >= $x2} continue
                    if {$px1 <= $x1} { set x1 [expr {max($x1, $px2)}] }
                    if {$px2 >= $x2} { set x2 [expr {min($x2, $px1)}] }
                }
                if {$x2 > $x1} { lappend straps [list $x1 $y1 $x2 $y2] }
            }
        }
    }
    set obstructions "  OBS\n"
    foreach layer {li1 met1 met2 met3 met4} {
        append obstructions "    LAYER $layer ;\n      RECT [join $outline] ;\n"
    }
    append obstructions "    LAYER met5 ;\n"
    foreach strap [lsort -integer -index 1 [lsort -unique $straps]] {
        append obstructions "      RECT [join [lmap value $strap { expr {double($value) / $dbu} }]] ;\n"
    }
    append obstructions "  END\n"
    set channel [open $out/$design.lef.full r]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} { error "no obstructions in the written abstract" }
    set channel [open $out/$design.lef w]
    puts -nonewline $channel [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] $obstructions]
    close $channel
    file delete $out/$design.lef.full
    puts "abstract: [llength $straps] met5 straps kept out"
}

# parasitics
# The kit's Calibre-derived rules, as sign-off takes them: maximum RC at the slow corner, nominal at
# the typical one and minimum at the fast one.
set rc_corner [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
extract_parasitics -ext_model_file $rc_rules.$rc_corner.calibre
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# timing view
# The view's arcs must start at the block's pins, so the driving cells of the constraints, which
# would count a slow buffer into every input arc, are left out.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]
# the output loads of the constraints count only once the parasitics are read again
read_spef $out/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "HANDOFF VIEWS DONE $corner"
