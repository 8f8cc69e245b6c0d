# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# macros
# The core straps on met5 run on over the macros and land on their met4 supply pins.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {met4 met5}

pdngen -dont_add_pins

# block supply pins
# Each met5 strap ends in a pin at the west and the east edge. Sign-off takes the pins as its feed
# points from supply_pins.toml, which a configuration can include.
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [expr {round($supply_pin_length * $dbu)}]
set die [$block getDieArea]
set sources {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    $term setSpecial
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $met5 $x1 [$box yMin] $x2 [$box yMax]
                $pin setPlacementStatus FIRM
                dict lappend sources $net_name [format {["met5", %.3f, %.3f]} \
                    [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
    }
}

set feed [open $out/supply_pins.toml w]
puts $feed "# block supply pins of $design, written by flow/pdn.tcl"
puts $feed "\[power\]"
dict for {net_name points} $sources { puts $feed "sources.$net_name = \[[join $points {, }]\]" }
close $feed
