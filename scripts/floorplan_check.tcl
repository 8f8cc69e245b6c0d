source flow/settings.tcl

# another placed design can be checked through CHECK_DEF and CHECK_CHAINS
set placed [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/4_place_global/$design.def"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build/4_place_global/scan_chains.txt"}]
set floorplan_def $build/2_floorplan/$design.def

# targets
set target_utilization 45.0
set utilization_tolerance 1.0
set target_aspect 1.6
set aspect_tolerance 0.01
set target_start_x 700.0
set target_gap 60.0
set read_register_reach 100.0
set target_chains 8
set core_clk_corner_reach 100.0
set mod_clk_middle_reach 10.0
set top_layer_signal met4
set top_layer_supply met5

set failures 0
proc verdict {name passed detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr failures }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { global dbu; expr {double($value) / $dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# settings
verdict settings [expr {$utilization == $target_utilization / 100 && $aspect == $target_aspect
                        && $scan_chains == $target_chains && $signal_layers eq "met1-$top_layer_signal"
                        && $macro_start_x == $target_start_x && $macro_gap == $target_gap}] \
    "utilization $utilization, aspect $aspect, chains $scan_chains, signals $signal_layers, macros from $macro_start_x by $macro_gap"

# outline
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - $target_aspect) <= $aspect_tolerance}] \
    [format "die %.2f x %.2f um, %.4f:1" $die_width $die_height $ratio]

# utilization at the floorplan
# The floorplan DEF is read as text, since a session holds one design; masters come from the LEFs.
set channel [open $floorplan_def r]
set cell_area 0.0
set macro_area 0.0
set in_components 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "floorplan DEF: unknown master $name" }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $channel
set floorplan_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($floorplan_utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f %% of the core at the floorplan (cells %.0f um2, macros %.0f um2)" $floorplan_utilization $cell_area $macro_area]

set placed_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set placed_area [expr {$placed_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
puts [format "note utilization after placement %.2f %% with taps, scan and repair, without fill" \
    [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]

# macros
proc named {pattern} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend names [$inst getName] }
    }
    return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}
set delay_rams [named {g_finger*u_delay_ram*}]
set even_ram [named {u_combiner*u_even_ram*}]
set odd_ram [named {u_combiner*u_odd_ram*}]
set fifo_ram [named {u_output_fifo*u_ram*}]
set north_count [expr {([llength $delay_rams] + 1) / 2}]
set north_row [concat [lrange $delay_rams 0 [expr {$north_count - 1}]] $even_ram]
set south_row [concat [lrange $delay_rams $north_count end] $odd_ram]
set row_height 2.72

proc row_faults {row orient edge} {
    global core row_height target_start_x target_gap macro_grid macro_top_offset macro_top_tolerance
    set faults {}
    set expected_x $target_start_x
    foreach inst $row {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getOrient] ne $orient} { lappend faults "$name is [$inst getOrient], not $orient" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        set gap [expr {$edge eq "north" ? [microns [$core yMax]] - [microns [$box yMax]] : [microns [$box yMin]] - [microns [$core yMin]]}]
        if {$gap < 0 || $gap >= $row_height} { lappend faults [format "%s stands %.2f um off the %s core edge" $name $gap $edge] }
        if {abs([microns [$box xMin]] - $expected_x) > 0.5} {
            lappend faults [format "%s starts at x = %.2f, not %.2f" $name [microns [$box xMin]] $expected_x]
        }
        set expected_x [expr {[microns [$box xMax]] + $target_gap}]
        set offset [expr {fmod([microns [$box yMax]], $macro_grid)}]
        if {abs($offset - $macro_top_offset) > $macro_top_tolerance} {
            lappend faults [format "%s has its top %.2f um above the %.1f um grid" $name $offset $macro_grid]
        }
    }
    return $faults
}

set faults [concat [row_faults $north_row R0 north] [row_faults $south_row MX south]]
verdict macro_rows [expr {[llength $north_row] >= 2 && [llength $south_row] >= 2 && ![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : "north [llength $north_row] R0, south [llength $south_row] MX"}]

set faults {}
if {[llength $fifo_ram] != 1 || [llength $even_ram] != 1 || [llength $odd_ram] != 1} {
    lappend faults "expected one output fifo, even and odd RAM"
} else {
    set fifo [[lindex $fifo_ram 0] getBBox]
    set above [[lindex $even_ram 0] getBBox]
    set below [[lindex $odd_ram 0] getBBox]
    set upper_gap [microns [expr {[$above yMin] - [$fifo yMax]}]]
    set lower_gap [microns [expr {[$fifo yMin] - [$below yMax]}]]
    if {[[lindex $fifo_ram 0] getOrient] ne "R0"} { lappend faults "output fifo RAM is not R0" }

    # The gaps follow from the core height: the band between the rows less the RAM, halved. Putting
    # the top on the grid moves the RAM by up to half a grid step.
    set target_gap_y [expr {([microns [$above yMin]] - [microns [$below yMax]] - [microns [$fifo getDY]]) / 2.0}]
    foreach gap [list $upper_gap $lower_gap] {
        if {abs($gap - $target_gap_y) > $macro_grid / 2.0 + 0.01} {
            lappend faults [format "gap %.1f um, not %.1f" $gap $target_gap_y]
        }
    }
    set offset_x [microns [expr {[$fifo xMin] - [$above xMin]}]]
    if {abs($offset_x) > 0.5} { lappend faults [format "output fifo RAM %.2f um off the even RAM's west edge" $offset_x] }
    set offset [expr {fmod([microns [$fifo yMax]], $macro_grid)}]
    if {abs($offset - $macro_top_offset) > $macro_top_tolerance} { lappend faults [format "top %.2f um above the grid" $offset] }
}
verdict fifo_ram [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : [format "R0, below the even RAM, %.1f um below the even RAM and %.1f um above the odd one (derived %.1f)" $upper_gap $lower_gap $target_gap_y]}]

# overlaps, grid and core
set faults {}
set macros [concat $north_row $south_row $fifo_ram]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend faults "[$inst getName] is off the 5 nm grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macro_legality [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lsort -unique $faults] "; "] : "[llength $macros] macros inside the core, apart and on grid"}]

# keep-outs
# No cell centre lies in a macro's halo, and every channel between neighbours in a row is under a
# soft blockage. Global placement is not yet legal, so a cell may still reach over a halo's edge.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {$x > [$keep xMin] - $halo && $x < [$keep xMax] + $halo && $y > [$keep yMin] - $halo && $y < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
set row_faults 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
            && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} { incr row_faults }
    }
}
set covered 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] <= [$keep xMin] - $halo && [$box yMin] <= [$keep yMin] - $halo
            && [$box xMax] >= [$keep xMax] + $halo && [$box yMax] >= [$keep yMax] + $halo} { incr covered }
    }
}
set channels 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [list $north_row $south_row] {
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set side [$left getBBox]
            if {[$box xMin] == [$side xMax] && [$box xMax] == [[$right getBBox] xMin]
                && [$box yMin] < [$side yMax] && [$side yMin] < [$box yMax]} { incr channels }
        }
    }
}
set needed [expr {[llength $north_row] + [llength $south_row] - 2}]
verdict keepouts [expr {$row_faults == 0 && $covered == [llength $macros] && $channels == $needed}] \
    "$row_faults rows in a macro halo of $macro_halo um, [llength $macros] halos of which $covered under hard blockages, $channels of $needed channels under soft blockages"

# Cells are held to the halos once the placement is legal; global placement may still overlap them.
set legal 1
set row_sites {}
foreach row [$block getRows] { dict set row_sites [[$row getBBox] yMin] 1 }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_sites [[$inst getBBox] yMin]]} { set legal 0; break }
}
if {$legal} {
    verdict halo_cells [expr {$intruders == 0}] "$intruders cell centres in a macro halo"
} else {
    puts "note halo_cells not judged, since the placement is not legal yet: $intruders cell centres lie in a macro halo"
}

# read registers
# Read data is captured with no logic between the macro pin and the register, so the register
# on each dout pin must stand near that pin: port 1 for the output fifo RAM, port 0 elsewhere.
set faults {}
set captured 0
set farthest 0.0
foreach macro $macros {
    set port [expr {[lsearch -exact $fifo_ram $macro] >= 0 ? 1 : 0}]
    foreach iterm [$macro getITerms] {
        if {![string match "dout$port*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $macro || ![regexp {__s?e?df} [[[$load getInst] getMaster] getName]]} continue
            set box [[$load getInst] getBBox]
            set distance [microns [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2)
                                          + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
            incr captured
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $read_register_reach} {
                lappend faults [format "%s %.0f um from %s/%s" [[$load getInst] getName] $distance [$macro getName] [[$iterm getMTerm] getName]]
            }
        }
    }
}
if {$captured == 0} { lappend faults "no register reads a dout pin" }
verdict read_registers [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] of $captured: [join [lrange $faults 0 4] {; }]" : [format "%d registers on dout pins, the farthest %.0f um away" $captured $farthest]}]

# pins by edge
proc edge_of {term} {
    global die
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {
    west {mod_clk mod_data_i* mod_data_q*}
    east {fab_clk s_axis_* m_axis_*}
    south {core_clk core_rst_n mod_rst_n fab_rst_n scan_clk scan_en test_mode scan_in* scan_out*}
}
set faults {}
set signal_count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    incr signal_count
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
    }
    set side [edge_of $term]
    if {$side ne $wanted} { lappend faults "$name on the $side edge, not $wanted" }
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {met1 met2 met3 met4}} { lappend faults "$name on $layer" }
}
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
if {[microns [$clock_box xMin]] > $core_clk_corner_reach} {
    lappend faults [format "core_clk %.1f um from the southwest corner" [microns [$clock_box xMin]]]
}
set clock_box [lindex [[lindex [[$block findBTerm mod_clk] getBPins] 0] getBoxes] 0]
set clock_y [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
if {abs($clock_y - $die_height / 2) > $mod_clk_middle_reach} {
    lappend faults [format "mod_clk at y = %.1f, not the middle of the west edge" $clock_y]
}
verdict pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "$signal_count signal pins on their edges, met1 to met4"}]

# supply
set faults {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $top_layer_supply} { lappend faults "[$term getName] pin on [[$box getTechLayer] getName]" }
            if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} { lappend faults "[$term getName] pin off the west and east edges" }
        }
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { lappend faults "$unconnected supply pins of cells or macros unconnected" }
verdict supply [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lsort -unique $faults] "; "] : "pins on $top_layer_supply at the west and east edges, every supply pin connected"}]

# routing layers
# The DEF is read as text here: every layer named in a routed signal net must lie at or below the
# top signal layer. Special nets (the supply grid) are left out.
set faults {}
set routed 0
set top_signal [[[ord::get_db_tech] findLayer $top_layer_signal] getRoutingLevel]
set channel [open $placed r]
set in_nets 0
set net ""
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets} continue
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net $name }
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
        incr routed
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$level > $top_signal} { lappend faults "$net on $layer" }
    }
}
close $channel
if {$routed} {
    verdict routing_layers [expr {![llength $faults] && [$block getMaxRoutingLayer] <= $top_signal}] \
        [expr {[llength $faults] ? [join [lrange [lsort -unique $faults] 0 4] "; "] : "signals on met1 to $top_layer_signal, $routed routed segments read"}]
} else {
    puts "note routing_layers not judged, since the DEF holds no routed signal wire"
}

# scan chains
# The chain file gives the order; the wiring of the DEF must follow it, and the clock domains are
# traced here again from the clock switches.
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
# the net behind buffers and inverter pairs, or NULL behind an odd number of inverters
proc through_buffers {net} {
    set inverted 0
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__(clk)?inv_|__bufinv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(clk)?(buf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$inverted ? "NULL" : $net}]
}
proc domain_of {inst} {
    set pin [expr {[[$inst getMaster] findMTerm CLK_N] ne "NULL" ? "CLK_N" : [[$inst getMaster] findMTerm GATE_N] ne "NULL" ? "GATE_N" : "CLK"}]
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        if {[regexp {^u_(\w+)_clock_switch\.} [$source getName] -> domain]} { return $domain }
        set from [expr {[regexp {__s?dlclkp_} [[$source getMaster] getName]] ? "CLK" : "A"}]
        if {[$source findITerm $from] eq "NULL"} break
        set net [[$source findITerm $from] getNet]
    }
    return unknown
}

set chains {}
set channel [open $chain_file r]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [regexp -all -inline {\S+} $line] chain position kind name
    dict lappend chains $chain [list $kind $name]
}
close $channel

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
set faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__e?df\w+_\d+$} $master]} { lappend faults "[$inst getName] is no scan flop" }
    if {![regexp {__s(e?df\w+)_} $master]} continue
    dict set scan_flops [$inst getName] 0
    if {[through_buffers [[$inst findITerm SCE] getNet]] ne $scan_enable} { lappend faults "[$inst getName] SCE is not on scan_en" }
}

set order {core fab mod}
set lengths {}
dict for {chain members} $chains {
    set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_rank -1
    set previous_kind ""
    set flops 0
    foreach member $members {
        lassign $member kind name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend faults "chain $chain: $name not in the DEF"; break }
        set input [expr {$kind eq "lockup" ? "D" : "SCD"}]
        if {[through_buffers [[$inst findITerm $input] getNet]] ne [through_buffers $link]} {
            lappend faults "chain $chain: $name/$input does not follow the element before it"
        }
        set domain [domain_of $inst]
        set rank [lsearch $order $domain]
        if {$rank < 0} { lappend faults "chain $chain: $name has no traced domain" }
        if {$kind eq "flop"} {
            if {![dict exists $scan_flops $name]} { lappend faults "chain $chain: $name is no scan flop" } else { dict incr scan_flops $name }
            if {$rank != $previous_rank && $previous_rank >= 0 && $previous_kind ne "lockup" && $rank < $previous_rank} {
                lappend faults "chain $chain: $name crosses from [lindex $order $previous_rank] to $domain without a lockup latch"
            }
            incr flops
        }
        set previous_rank $rank
        set previous_kind $kind
        set link [[$inst findITerm Q] getNet]
        set last $name
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {[through_buffers $out_net] ne $link} { lappend faults "chain $chain: scan_out\[$chain\] is not driven by $last" }
    if {[string match {*stage1*} $last]} { lappend faults "chain $chain ends on $last, a synchronizer's first stage" }
    set reset_pins [lmap pin {RESET_B SET_B} {
        set iterm [[$block findInst $last] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [regexp {__conb_} [[[$driver getInst] getMaster] getName]]} continue
        set pin
    }]
    if {![llength $reset_pins]} { lappend faults "chain $chain ends on $last, which has no asynchronous reset" }
    lappend lengths $flops
}
set unchained [llength [lmap {name count} $scan_flops { if {$count == 1} continue; set name }]]
if {$unchained} { lappend faults "$unchained scan flops are in no chain or in two" }
if {[dict size $chains] != $target_chains} { lappend faults "[dict size $chains] chains, not $target_chains" }
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
if {$spread > 1} { lappend faults "chain lengths differ by $spread" }
verdict scan_chains [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "[dict size $chains] chains of [join [lsort -unique $lengths] { or }] flops, [dict size $scan_flops] scan flops"}]

if {$failures} {
    puts "floorplan check: FAIL, $failures of the checks above"
    exit 1
}
puts "floorplan check: PASS"
