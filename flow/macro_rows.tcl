# macros by role
proc macro_names {pattern} {
    set names {}
    foreach cell [get_cells -filter "ref_name =~ sky130_sram_*"] {
        set name [get_full_name $cell]
        if {[string match $pattern $name]} { lappend names $name }
    }
    return [lsort -dictionary $names]
}

set delay_rams [macro_names {g_finger*u_delay_ram*}]
set even_ram [macro_names {u_combiner*u_even_ram*}]
set odd_ram [macro_names {u_combiner*u_odd_ram*}]
set fifo_ram [macro_names {u_output_fifo*u_ram*}]
if {[llength $delay_rams] < 1 || [llength $even_ram] != 1 || [llength $odd_ram] != 1 || [llength $fifo_ram] != 1} {
    error "floorplan: expected delay RAMs and one even, odd and output fifo RAM, found\
           [llength $delay_rams], [llength $even_ram], [llength $odd_ram], [llength $fifo_ram]"
}

# The first half of the fingers and the even RAM go north, the rest and the odd RAM south.
set north_count [expr {([llength $delay_rams] + 1) / 2}]
set north_row [concat [lrange $delay_rams 0 [expr {$north_count - 1}]] $even_ram]
set south_row [concat [lrange $delay_rams $north_count end] $odd_ram]

proc macro_size {name} {
    global block dbu
    set master [[$block findInst $name] getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# top edge offset
# Returns how far a macro with this top edge moves into the core to put its top at the grid
# offset, 0 when the top is already within tolerance, or -1 when that takes a row or more.
proc top_shift {top into_core} {
    global macro_grid macro_top_offset macro_top_tolerance row_height
    set offset [expr {fmod($top, $macro_grid)}]
    if {abs($offset - $macro_top_offset) <= $macro_top_tolerance} { return 0.0 }
    set shift [expr {fmod($macro_grid + $into_core * ($macro_top_offset - $offset), $macro_grid)}]
    set shift [expr {round($shift * 200) / 200.0}]
    return [expr {$shift < $row_height ? $shift : -1}]
}

proc row_fits {core_bottom core_top} {
    global south_row
    if {[top_shift $core_top -1] < 0} { return 0 }
    foreach name $south_row {
        lassign [macro_size $name] width height
        if {[top_shift [expr {$core_bottom + $height}] 1] < 0} { return 0 }
    }
    return 1
}

proc snap {value grid} { expr {round($value / $grid) * $grid} }

proc place_macro_rows {core_bottom core_top} {
    global north_row south_row fifo_ram even_ram odd_ram macro_start_x macro_gap site_width
    global macro_neighbours macro_grid macro_top_offset block dbu
    set macro_neighbours {}

    # north row, port 0 facing south
    set x [snap $macro_start_x $site_width]
    set previous ""
    foreach name $north_row {
        lassign [macro_size $name] width height
        set y [expr {$core_top - $height - [top_shift $core_top -1]}]
        place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
        if {$previous ne ""} { lappend macro_neighbours $previous $name }
        set previous $name
        set x [snap [expr {$x + $width + $macro_gap}] $site_width]
    }

    # south row, mirrored so that port 0 faces north
    set x [snap $macro_start_x $site_width]
    set previous ""
    foreach name $south_row {
        lassign [macro_size $name] width height
        set y [expr {$core_bottom + [top_shift [expr {$core_bottom + $height}] 1]}]
        place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
        if {$previous ne ""} { lappend macro_neighbours $previous $name }
        set previous $name
        set x [snap [expr {$x + $width + $macro_gap}] $site_width]
    }

    # output fifo RAM, below the even RAM and midway between the rows
    # Its west edge lines up with the even RAM's, so that the finger logic below the north delay
    # RAMs keeps the band to itself.
    set above [[$block findInst [lindex $even_ram 0]] getBBox]
    set below [[$block findInst [lindex $odd_ram 0]] getBBox]
    lassign [macro_size [lindex $fifo_ram 0]] width height
    set middle [expr {([$above yMin] + [$below yMax]) / 2.0 / $dbu}]
    set top [expr {$middle + $height / 2.0}]
    set top [expr {$macro_grid * round(($top - $macro_top_offset) / $macro_grid) + $macro_top_offset}]
    set x [snap [expr {[$above xMin] / double($dbu)}] $site_width]
    place_macro -macro_name [lindex $fifo_ram 0] -location [list $x [expr {$top - $height}]] -orientation R0 -exact

    foreach name [concat $north_row $south_row $fifo_ram] {
        [$block findInst $name] setPlacementStatus FIRM
    }
}
