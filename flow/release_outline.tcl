# outline and pins of a released layout
# Read by the settings of a layout that keeps a release's die and signal pins: they set
# release_name, release_cell_area (the cell area that sized the release's rows) and
# release_utilization_tolerance, and source the release's pin table (scripts/def_pins.tcl) first.
# The rows are sized for the release's netlist, because a new synthesis can give fewer rows. After
# the pins the layout's own cells and macros must still fill the release's core within the
# floorplan check's one point, and the die must be the release's.
dict set derivative_after flow/macro_rows.tcl {
    set core_target [expr {($release_cell_area + $macro_area) / $utilization}]
    puts [format "floorplan: core target %.0f um2 for %s's %.0f um2 of cells" $core_target $release_name $release_cell_area]
}

proc keep_release_outline {} {
    global block dbu release_name release_pins_die cell_area macro_area core_width rows row_height utilization
    global release_utilization_tolerance
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set release_box {}
    foreach value $release_pins_die { lappend release_box [expr {round($value * $dbu)}] }
    if {$die_box ne $release_box} { error "floorplan: die $die_box is not $release_name's $release_box" }
    set layout_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $rows * $row_height)}]
    if {abs($layout_utilization - 100.0 * $utilization) > $release_utilization_tolerance} {
        error [format "floorplan: the layout fills %.2f %% of %s's core" $layout_utilization $release_name]
    }
    puts [format "floorplan: %s's outline, %d rows, %.2f %% of the core by the layout's cells and macros" \
        $release_name $rows $layout_utilization]
}

# The pin placer orders the free pins of an edge by the netlist's connections, so a new synthesis
# would move the resets, the scan enable and the stream pins. Every signal pin is put back on the
# release's box after the pin script, and the ports must match the table exactly.
proc keep_release_pins {} {
    global block dbu release_name release_pins
    if {[llength $release_pins] % 7} { error "pins: the pin table is not in sevens" }
    set tech [[ord::get_db] getTech]
    set kept {}
    foreach {name layer_name left bottom right top status} $release_pins {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: $release_name's pin $name is not a port of the layout" }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "pins: no layer $layer_name for $name" }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} { error "pins: $name has [llength $bpins] pins, not one" }
        set bpin [lindex $bpins 0]
        foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
        odb::dbBox_create $bpin $layer [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
        # the database calls DEF's FIXED status FIRM
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        dict set kept $name 1
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $kept [$bterm getName]]} { error "pins: port [$bterm getName] has no pin in $release_name" }
    }
    puts "pins: [dict size $kept] signal pins on $release_name's boxes"
}

dict set derivative_after flow/pins.tcl {
    keep_release_outline
    keep_release_pins
}
