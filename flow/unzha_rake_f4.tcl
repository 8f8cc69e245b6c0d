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
