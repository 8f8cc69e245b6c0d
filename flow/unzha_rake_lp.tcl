# unzha_rake, low-power revision
# Read after flow/settings.tcl by every stage of the revision (flow/derivative.tcl). The top, ports,
# pins and outline are release 1.2's, and what is not set here is the release's setting.
set design unzha_rake

# outline and pins
# The outline was sized at the RTL freeze for release 1.1's synthesis, 460,101 um2 of cells, and
# release 1.2 kept it, with its pins.
set release_name "release 1.2"
set release_cell_area 460101.3
set release_utilization_tolerance 1.0
source flow/unzha_rake_pins.tcl
source flow/release_outline.tcl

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
