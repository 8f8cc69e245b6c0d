set die_middle [expr {$die_height / 2.0}]

# west edge: the modulator
place_pin -pin_name mod_clk -layer $pin_layer_horizontal -location [list 0 $die_middle] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {mod_data_i[*] mod_data_q[*]}] \
    -region left:[expr {$die_middle - $modulator_pin_reach}]-[expr {$die_middle + $modulator_pin_reach}]

# east edge: the fabric
place_pin -pin_name fab_clk -layer $pin_layer_horizontal -location [list $die_width $die_middle] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {s_axis_* m_axis_*}] -region right:*

# south edge: core clock near the west end, resets and test
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $core_clk_from_corner 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {core_rst_n mod_rst_n fab_rst_n scan_clk scan_en test_mode}] -region bottom:*

# Chain k is stitched in the k-th strip of flops from the west, so its ports stand below that strip.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip_middle [expr {($chain + 0.5) * $die_width / $scan_chains}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {$strip_middle - $scan_pin_spacing}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {$strip_middle + $scan_pin_spacing}] 0] -force_to_die_boundary
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
