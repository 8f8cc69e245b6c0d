# unzha_rake, low-power revision
# Read after flow/settings.tcl by every stage of the revision (flow/derivative.tcl). The top, ports,
# pins and outline are release 1.2's, and what is not set here is the release's setting.
set design unzha_rake

# outline
# The outline was sized at the RTL freeze for release 1.1's synthesis, 460,101 um2 of cells, and
# release 1.2 kept it. The rows are sized for that netlist here, because the revision's smaller
# netlist can give fewer rows. After the pins the revision's own cells and macros must still fill
# 45% of the core within the floorplan check's one point, and the die must be release 1.2's.
set lp_frozen_cell_area 460101.3
set lp_utilization_tolerance 1.0

dict set derivative_after flow/macro_rows.tcl {
    set core_target [expr {($lp_frozen_cell_area + $macro_area) / $utilization}]
    puts [format "floorplan: core target %.0f um2 for the frozen netlist's %.0f um2 of cells" $core_target $lp_frozen_cell_area]
}

# pins
# The pin placer orders the free pins of an edge by the netlist's connections, so the revision's
# synthesis would move the resets, the scan enable and the stream pins. Every signal pin is put
# back on release 1.2's box after the pin script, and the ports must match that list exactly.
source flow/unzha_rake_lp_pins.tcl

proc lp_keep_release_outline {} {
    global block dbu release_pins_die cell_area macro_area core_width rows row_height utilization
    global lp_utilization_tolerance
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set release_box {}
    foreach value $release_pins_die { lappend release_box [expr {round($value * $dbu)}] }
    if {$die_box ne $release_box} { error "floorplan: die $die_box is not release 1.2's $release_box" }
    set revision_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $rows * $row_height)}]
    if {abs($revision_utilization - 100.0 * $utilization) > $lp_utilization_tolerance} {
        error [format "floorplan: the revision fills %.2f %% of release 1.2's core" $revision_utilization]
    }
    puts [format "floorplan: release 1.2's outline, %d rows, %.2f %% of the core by the revision's cells and macros" \
        $rows $revision_utilization]
}

proc lp_keep_release_pins {} {
    global block dbu release_pins
    if {[llength $release_pins] % 7} { error "pins: the pin table is not in sevens" }
    set tech [[ord::get_db] getTech]
    set kept {}
    foreach {name layer_name left bottom right top status} $release_pins {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: release 1.2's pin $name is not a port of the revision" }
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
        if {![dict exists $kept [$bterm getName]]} { error "pins: port [$bterm getName] has no pin in release 1.2" }
    }
    puts "pins: [dict size $kept] signal pins on release 1.2's boxes"
}

dict set derivative_after flow/pins.tcl {
    lp_keep_release_outline
    lp_keep_release_pins
}

# finger regions
# The region script takes each finger's region from the last cell whose name holds u_delay_ram,
# which now also matches the delay RAM's clock gate and select register. Each finger's region is
# set again from its macro, as the script would from the macro alone.
proc lp_region_box {name left bottom right top} {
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
    puts [format "region %-13s set from its macro to %.0f %.0f %.0f %.0f" $name $left $bottom $right $top]
}

dict set derivative_after flow/regions.tcl {
    set delay_rams 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp {^g_finger\[(\d+)\]\..*u_delay_ram} [plain_name $inst] -> index]} continue
        lassign [microns_box [$inst getBBox]] left bottom right top
        if {$bottom > $core_middle} {
            set box [list $left [expr {$band_top - $finger_region_depth}] $right $band_top]
        } else {
            set box [list $left $band_bottom $right [expr {$band_bottom + $finger_region_depth}]]
        }
        lp_region_box finger$index {*}$box
        dict set regions finger$index $box
        incr delay_rams
    }
    set fingers [dict size [dict filter $regions key finger*]]
    if {$delay_rams != $fingers} { error "regions: $delay_rams delay RAMs for $fingers finger regions" }
}

source flow/unzha_rake_lp_tree.tcl
source flow/unzha_rake_lp_hold.tcl
