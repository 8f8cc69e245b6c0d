source flow/open.tcl
set out $build/2_floorplan
file mkdir $out

read_verilog $build/1_synth/$design.v
link_design $design
read_sdc [dict get $modes func]
source $platform/setRC.tcl

# areas from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core target %.0f um2" $cell_area $macro_area $core_target]

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set site_master $found }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]

source flow/macro_rows.tcl

# outline
# The rows count from the die corner, so the margins are whole rows. The row count is the one nearest
# the target area at which every macro top can sit at the grid offset without leaving a row below it.
proc outline {rows} {
    global core_margin_rows core_margin_x row_height site_width aspect
    set die_height [expr {($rows + 2 * $core_margin_rows) * $row_height}]
    set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
    set core_sites [expr {int(($die_width - 2 * $core_margin_x) / $site_width)}]
    return [list $die_width $die_height [expr {$core_sites * $site_width}]]
}

set nominal_rows [expr {int(sqrt($core_target / $aspect) / $row_height)}]
while {[lindex [outline $nominal_rows] 2] * $nominal_rows * $row_height < $core_target} { incr nominal_rows }
set core_bottom [expr {$core_margin_rows * $row_height}]
set rows ""
for {set step 0} {$step < 40 && $rows eq ""} {incr step} {
    foreach candidate [list [expr {$nominal_rows + $step}] [expr {$nominal_rows - $step}]] {
        set core_top [expr {$core_bottom + $candidate * $row_height}]
        if {[row_fits $core_bottom $core_top]} { set rows $candidate; break }
    }
}
if {$rows eq ""} { error "floorplan: no row count near $nominal_rows puts the macro tops on the grid" }
lassign [outline $rows] die_width die_height core_width
set core_top [expr {$core_bottom + $rows * $row_height}]
set core_right [expr {$core_margin_x + $core_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_bottom $core_right $core_top]
source $platform/make_tracks.tcl
set_routing_layers -signal $signal_layers

# macros
place_macro_rows $core_bottom $core_top

# pins
source flow/pins.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/pdn.tcl

# keep-outs
# Tapcell has already cut the rows in each macro's halo. A hard blockage over the halo keeps global
# placement out of it too.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# channels
# The placer fills the channels between neighbouring macros with logic and global routing then
# overflows at their mouths, so the channels take soft blockages that leave room for buffers only.
foreach {left right} $macro_neighbours {
    set left_box [[$block findInst $left] getBBox]
    set right_box [[$block findInst $right] getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
    $blockage setSoft
}

set core_area [expr {$core_width * ($core_top - $core_bottom)}]
set report [open $out/floorplan.txt w]
puts $report [format "die %.2f x %.2f um" $die_width $die_height]
puts $report [format "core %.2f %.2f %.2f %.2f um" $core_margin_x $core_bottom $core_right $core_top]
puts $report [format "rows %d" $rows]
puts $report [format "cell_area %.1f um2" $cell_area]
puts $report [format "macro_area %.1f um2" $macro_area]
puts $report [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

write_db $out/$design.odb
write_def $out/$design.def
