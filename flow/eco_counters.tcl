set multi_corner 1
source flow/open.tcl
set out $::env(ECO_FLOW)/9_eco
set prefix eco_counters_
file mkdir $out

read_db $build/9_eco/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc [dict get $modes func]
source $platform/setRC.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set start_pins [$net getName] [net_pins $net] }
}

# new cones
set leaves {}
set cells {}
set drives {}
set clock_choices {}
set channel [open $out/cone.txt r]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
        cell { lappend cells [lrange $line 1 end] }
        drive { lappend drives [lrange $line 1 end] }
        clock { dict set clock_choices [lindex $line 1] [lrange $line 2 end] }
        default { error "eco: unparsed line in $out/cone.txt: $line" }
    }
}
close $channel
if {[llength $drives] == 0} { error "eco: no changed register in $out/cone.txt" }

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]
}

proc is_leaf {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] || [regexp {__(sdlclkp|dlclkp|dlxtn|dlxtp)_} [$master getName]]}
}

# Hold and repair buffers on a register input stay in place, and the new cone drives the first of
# them.
proc attach_point {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return $iterm }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $iterm }
        set inst [$driver getInst]
        if {![is_buffer $inst] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} { return $iterm }
        set iterm [$inst findITerm A]
    }
}

# old cones
set old_cone {}
set attach {}
foreach drive $drives {
    lassign $drive register pin net
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "eco: register $register is not in the layout" }
    set iterm [attach_point [$inst findITerm $pin]]
    lappend attach [list $iterm $net]
    set stack [list [$iterm getNet]]
    while {[llength $stack]} {
        set stack [lassign $stack old]
        if {$old eq "NULL" || [$old isSpecial]} continue
        set driver [$old getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[is_leaf $source] || [dict exists $old_cone [$source getName]]} continue
        dict set old_cone [$source getName] $source
        foreach input [$source getITerms] {
            if {[$input isInputSignal]} { lappend stack [$input getNet] }
        }
    }
}
puts "eco: [llength $drives] register inputs, old cones of [dict size $old_cone] cells"

# new cells and nets
# The clock leaf nets are marked dont_touch, which a new register's clock pin lifts for its own
# connection only.
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}
# nets to route again, and every net the ECO changed
set touched {}
set changed_nets {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
        dict set ::changed_nets [$net getName] 1
    }
}
proc new_net {name} {
    global block leaves
    if {[dict exists $leaves $name]} {
        lassign [dict get $leaves $name] kind source pin
        if {$kind eq "net"} {
            set net [$block findNet $source]
            if {$net eq "NULL"} { error "eco: no net $source" }
            return $net
        }
        if {$kind eq "port"} {
            set bterm [$block findBTerm $source]
            if {$bterm eq "NULL"} { error "eco: no port $source" }
            return [$bterm getNet]
        }
        set inst [$block findInst $source]
        if {$inst eq "NULL"} { error "eco: leaf $source is not in the layout" }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "eco: $source/$pin is not connected" }
        return $net
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        dict set ::new_nets $name 1
    }
    return $net
}
set new_nets {}

# A new register takes the scan twin that the release's scan swap gives a flop. Its clock and reset
# pins join a register's nets for the first places only, and are set when its neighbour is known.
set added {}
set new_flops {}
foreach cell $cells {
    lassign $cell name master_name source
    # the database keeps the brackets of a register's name escaped, as the netlist reader left them
    set name [string map {[ \\[ ] \\]} $name]
    set scan 0
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> base]} {
        set master_name sky130_fd_sc_hd__s$base
        set scan 1
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "eco: $name is in the layout already" }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    if {$scan} { lappend new_flops $inst }
    foreach {pin net_name} [lrange $cell 3 end] {
        set net [new_net $net_name]
        join_net [$inst findITerm $pin] $net
        if {!$scan || $pin ni {CLK RESET_B SET_B}} { touch $net }
    }
}
foreach pair $attach {
    lassign $pair iterm net_name
    touch [$iterm getNet]
    $iterm disconnect
    set net [new_net $net_name]
    join_net $iterm $net
    touch $net
}

# old cells without loads
set removed {}
set again 1
while {$again} {
    set again 0
    dict for {name inst} $old_cone {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads > 0} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            touch $net
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset ::touched [$net getName]
                dict unset ::changed_nets [$net getName]
                odb::dbNet_destroy $net
            }
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        dict unset old_cone $name
        set again 1
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# places of the new cells
# Each new cell goes to the middle of the pins it connects to, the new ones where they stand so far,
# until the places settle.
proc pin_place {iterm} {
    global place
    set inst [$iterm getInst]
    if {[dict exists $place [$inst getName]]} { return [dict get $place [$inst getName]] }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { return {} }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}
proc settle {rounds} {
    global added place new_nets
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $added {
            set sum_x 0.0
            set sum_y 0.0
            set sum_weight 0.0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
                # A net of the layout pulls toward its driver alone. A new net pulls toward each of
                # its other pins with the weight 1/(pins - 1), so that count_read and the like do not
                # drag their many loads away from the registers they feed.
                if {[dict exists $new_nets [$net getName]]} {
                    set others [$net getITerms]
                    set weight [expr {1.0 / max(1, [llength $others] + [llength [$net getBTerms]] - 1)}]
                } else {
                    set others [list [$net getFirstOutput]]
                    set weight 1.0
                }
                foreach other $others {
                    if {$other eq "NULL" || [$other getInst] eq $inst} continue
                    set at [pin_place $other]
                    if {$at eq ""} continue
                    set sum_x [expr {$sum_x + $weight * [lindex $at 0]}]
                    set sum_y [expr {$sum_y + $weight * [lindex $at 1]}]
                    set sum_weight [expr {$sum_weight + $weight}]
                }
                foreach bterm [$net getBTerms] {
                    lassign [$bterm getFirstPinLocation] found x y
                    if {!$found} continue
                    set sum_x [expr {$sum_x + $weight * $x}]
                    set sum_y [expr {$sum_y + $weight * $y}]
                    set sum_weight [expr {$sum_weight + $weight}]
                }
            }
            if {$sum_weight == 0} continue
            dict set place [$inst getName] [list [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]]
        }
    }
}

# A register output that repair buffers already carry across the die is taken from the copy
# nearest to the new cell, so the new load does not hang a long wire on the register.
proc copies {net} {
    set found [list $net]
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} continue
            if {![dict exists $::start_cells [$inst getName]]} continue
            set out [[output_iterm $inst] getNet]
            if {$out eq "NULL" || $out in $found} continue
            lappend found $out
            lappend stack $out
        }
    }
    return $found
}

# span of a net's placed pins, leaving one pin out
proc net_box {net skip} {
    set box {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $skip} continue
        set at [pin_place $iterm]
        if {$at eq ""} continue
        lassign $at x y
        if {$box eq ""} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    return $box
}

proc less {first second} {
    foreach a $first b $second {
        if {$a != $b} { return [expr {$a < $b}] }
    }
    return 0
}

# The copy taken is the one whose span grows least by the new load, and of those the shortest, so
# that a load placed along a copy that crosses the die joins it.
proc nearest_copies {} {
    global added place new_nets
    set moved 0
    foreach inst $added {
        lassign [dict get $place [$inst getName]] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $new_nets [$net getName]]} continue
            if {[$net isDoNotTouch]} continue
            set best $net
            set best_cost ""
            foreach copy [copies $net] {
                set box [net_box $copy $iterm]
                if {$box eq ""} continue
                lassign $box x0 y0 x1 y1
                set span [expr {$x1 - $x0 + $y1 - $y0}]
                set growth [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y) - $span}]
                set cost [list $growth $span]
                if {$best_cost eq "" || [less $cost $best_cost]} {
                    set best $copy
                    set best_cost $cost
                }
            }
            if {$best ne $net} {
                touch $net
                $iterm disconnect
                $iterm connect $best
                touch $best
                incr moved
            }
        }
    }
    return $moved
}

# A register or port buffer farther than the wire length limit from a new load drives its new loads
# through a buffer of its own placed beside it. The repairs can't resize these drivers.
proc drive_far_loads {reach} {
    global block added place new_nets dbu prefix
    set nets {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $new_nets [$net getName]]} continue
            if {[$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} continue
            dict lappend nets [$net getName] $iterm
        }
    }
    set buffers {}
    dict for {name iterms} $nets {
        set net [$block findNet $name]
        lassign [[$net getFirstOutput] getAvgXY] found x y
        if {!$found} continue
        set far 0
        foreach iterm $iterms {
            lassign [dict get $place [[$iterm getInst] getName]] lx ly
            if {abs($lx - $x) + abs($ly - $y) > $reach * $dbu} { set far 1 }
        }
        if {!$far} continue
        set pins [lmap iterm $iterms {
            get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }]
        set buffer [insert_buffer -buffer_cell $::eco_drive_cell -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${prefix}drive -net_name ${prefix}drive]
        set inst [$block findInst [get_full_name $buffer]]
        dict set place [$inst getName] [list $x $y]
        dict set new_nets [[[output_iterm $inst] getNet] getName] 1
        lappend buffers $inst
        touch $net
    }
    return $buffers
}

# A new register joins the nearest clock leaf of its own clock that has room for it, so that no
# leaf takes more sinks than the tree was built for.
proc clock_leaves {} {
    global block added place clock_choices leaves leaf_sinks
    set joined 0
    foreach inst $added {
        if {![[$inst getMaster] isSequential]} continue
        lassign [dict get $place [$inst getName]] x y
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked]} continue
            set net [$iterm getNet]
            set choice ""
            dict for {name registers} $clock_choices {
                lassign [dict get $leaves $name] kind source pin
                set first [$block findInst $source]
                if {$first ne "NULL" && [[$first findITerm $pin] getNet] eq $net} { set choice $registers }
            }
            if {$choice eq ""} continue
            set candidates {}
            foreach register $choice {
                set sibling [$block findInst $register]
                if {$sibling eq "NULL"} continue
                set leaf [[$sibling findITerm [[$iterm getMTerm] getName]] getNet]
                if {$leaf eq "NULL" || [dict exists $candidates [$leaf getName]]} continue
                lassign [[$leaf getFirstOutput] getAvgXY] found dx dy
                dict set candidates [$leaf getName] [list [expr {abs($dx - $x) + abs($dy - $y)}] $leaf]
            }
            set best ""
            foreach entry [lsort -real -index 0 [dict values $candidates]] {
                lassign $entry distance leaf
                if {[llength [$leaf getITerms]] - 1 + ($leaf eq $net ? 0 : 1) <= $leaf_sinks} {
                    set best $leaf
                    break
                }
            }
            if {$best eq "" || $best eq $net} continue
            set held [$net isDoNotTouch]
            if {$held} { $net setDoNotTouch 0 }
            $iterm disconnect
            if {$held} { $net setDoNotTouch 1 }
            join_net $iterm $best
            touch $best
            incr joined
        }
    }
    return $joined
}

# scan neighbours
# Each new register takes scan enable from the nearest register of the unit on its own clock leaf. The new registers then go into the chain of the first one's neighbour, between that
# neighbour and its successor, and the hold buffers of that link stay in front of the first.
proc leaf_neighbour {inst} {
    global block clock_choices place
    set leaf [[$inst findITerm CLK] getNet]
    lassign [dict get $place [$inst getName]] x y
    set best ""
    dict for {name registers} $clock_choices {
        foreach register $registers {
            set other [$block findInst [string map {[ \\[ ] \\]} $register]]
            if {$other eq "NULL" || [[$other findITerm CLK] getNet] ne $leaf} continue
            lassign [pin_place [$other findITerm CLK]] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no register of the unit shares the clock leaf of [$inst getName]" }
    return $best
}

proc read_chains {path} {
    set chains {}
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\d+) (\d+) (flop|lockup) (\S+) (\S+) (\S+)$} $line -> chain position kind instance domain edge]} {
            error "eco: unparsed line in $path: $line"
        }
        dict lappend chains $chain [list $kind $instance $domain $edge]
    }
    close $channel
    return $chains
}

# the register or port buffer whose output reaches a scan input through buffers alone
proc link_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The decoder's registers have two resets, the core reset and the parser's, so a new register takes
# its reset from the nearest changed register of the decoder, which the core reset clears as it does
# the read count.
proc reset_neighbour {inst} {
    global block drives place
    lassign [dict get $place [$inst getName]] x y
    set best ""
    foreach drive $drives {
        set register [lindex $drive 0]
        if {![string match {u_config_decoder.*} $register]} continue
        set other [$block findInst [string map {[ \\[ ] \\]} $register]]
        if {$other eq "NULL"} { error "eco: no register $register" }
        lassign [pin_place [$other findITerm CLK]] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no changed decoder register for the reset of [$inst getName]" }
    return $best
}

proc scan_hookup {} {
    global block new_flops chains scan_links scan_neighbour
    set scan_links {}
    foreach inst $new_flops {
        set neighbour [leaf_neighbour $inst]
        set reset_source [reset_neighbour $inst]
        foreach pin {RESET_B SET_B SCE} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set source [expr {$pin eq "SCE" ? $neighbour : $reset_source}]
            set net [[$source findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: [$source getName]/$pin is not connected" }
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            join_net $iterm $net
            touch $net
        }
        touch [[$inst findITerm CLK] getNet]
        if {$inst eq [lindex $new_flops 0]} { set scan_neighbour $neighbour }
    }

    set previous [$scan_neighbour getName]
    set found ""
    dict for {chain members} $chains {
        set at [lsearch -exact -index 1 $members $previous]
        if {$at >= 0} { set found $chain; break }
    }
    if {$found eq ""} { error "eco: $previous is on no scan chain" }
    if {$at == [llength $members] - 1 || [lindex $members $at+1 0] ne "flop"} {
        error "eco: $previous is followed by no flop on chain $found"
    }
    set next [$block findInst [lindex $members $at+1 1]]
    set next_input [$next findITerm SCD]
    if {[link_source $next_input] ne $previous} {
        error "eco: [$next getName]/SCD is not reached from $previous as the chain file says"
    }

    set link [$next_input getNet]
    $next_input disconnect
    set entries {}
    foreach inst $new_flops {
        [$inst findITerm SCD] connect $link
        touch $link
        lappend scan_links [$inst findITerm SCD]
        set link [[$inst findITerm Q] getNet]
        lappend entries [list flop [$inst getName] {*}[lrange [lindex $members $at] 2 3]]
    }
    $next_input connect $link
    touch $link
    lappend scan_links $next_input
    dict set chains $found [linsert $members $at+1 {*}$entries]
    puts "eco: [llength $new_flops] new registers on chain $found after $previous, before [$next getName]"
}

set eco_max_wire 300
set place {}
settle 30
puts "eco: [nearest_copies] inputs taken from a nearer copy of their signal"
settle 30
puts "eco: [clock_leaves] new registers moved to a clock leaf with room"
set chains [read_chains $build/4_place_global/scan_chains.txt]
scan_hookup
set eco_drive_cell sky130_fd_sc_hd__buf_4
set drivers [drive_far_loads $eco_max_wire]
lappend added {*}$drivers
puts "eco: [llength $drivers] buffers beside drivers of far new loads"

foreach inst $added {
    if {![dict exists $place [$inst getName]]} { error "eco: no place for [$inst getName]" }
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# legal places
# Only the fill near each new cell is taken out, so that every other start cell, fill included,
# keeps its name and place. The window grows until the cells fit.
set removed_fill {}
proc clear_fill {cells window} {
    global block dbu removed_fill
    set reach [expr {round($window * $dbu)}]
    set row [lindex [$block getRows] 0]
    set height [[$row getSite] getHeight]
    set bottom [lindex [$row getOrigin] 1]
    set windows {}
    foreach inst $cells {
        set box [$inst getBBox]
        set y [expr {$bottom + round(double([$box yMin] - $bottom) / $height) * $height}]
        foreach step {-1 0 1} {
            dict lappend windows [expr {$y + $step * $height}] \
                [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        }
    }
    foreach fill [$block getInsts] {
        if {![[$fill getMaster] isFiller]} continue
        set box [$fill getBBox]
        if {![dict exists $windows [$box yMin]]} continue
        foreach span [dict get $windows [$box yMin]] {
            if {[$box xMax] <= [lindex $span 0] || [$box xMin] >= [lindex $span 1]} continue
            lappend removed_fill [$fill getName]
            odb::dbInst_destroy $fill
            break
        }
    }
}

proc new_cells {} {
    global block start_cells
    set cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

proc legalize {cells} {
    global block start_cells
    set placed 0
    foreach window {12.0 24.0 48.0} {
        clear_fill $cells $window
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set placed [expr {![catch {detailed_placement} message]}]
        foreach inst $locked { $inst setPlacementStatus PLACED }
        if {$placed} break
        puts "eco: no legal places within $window um of the new cells: $message"
    }
    if {!$placed} { error "eco: the new cells found no legal places" }
    check_placement -verbose
    foreach inst $cells {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}

# Repairs may change only the new cells and the nets they touch, so every other cell and net is
# held by dont_touch while they run, and given back its own mark after. A start net that only lost
# loads is held too, since it needs no repair.
proc reaches_new_cell {net} {
    foreach iterm [$net getITerms] {
        if {![dict exists $::start_cells [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

proc repair {commands {nets all}} {
    global block changed_nets start_pins
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} continue
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set started [dict exists $start_pins [$net getName]]
        if {[dict exists $changed_nets [$net getName]] && [reaches_new_cell $net]
                && ($nets eq "all" || ($nets eq "new") != $started)} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach command $commands { uplevel #0 $command }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach object $held { $object setDoNotTouch 0 }
}

# A net that got back the pins it started with, as a leaf does when its new load moves to a
# copy, keeps its wire.
proc unroute_touched {} {
    global block touched changed_nets start_pins
    dict for {name flag} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
            dict unset changed_nets $name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# A pin that the router must reach again needs one place for a via onto metal 1 that no held wire
# comes near, and a new cell's metal 1 must keep its spacing to them. Wires that break either are
# left to the router, which keeps them unless it must move them.
proc via_places {iterm} {
    global block
    set tech [ord::get_db_tech]
    set places {}
    set rows [[$block findTrackGrid [$tech findLayer met1]] getGridY]
    set columns [[$block findTrackGrid [$tech findLayer met2]] getGridX]
    set inst [$iterm getInst]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "li1"} continue
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $box
            set xs [list [expr {([$box xMin] + [$box xMax]) / 2}]]
            foreach x $columns {
                if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend xs $x }
            }
            foreach y $rows {
                if {$y < [$box yMin] || $y > [$box yMax]} continue
                foreach x $xs { lappend places [list $x $y] }
            }
        }
    }
    return $places
}

# metal 1 of the held wires, in bins of 10 um
proc metal1_bins {nets} {
    global dbu
    set bin [expr {10 * $dbu}]
    set bins {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net $nets {
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] vx vy
                set boxes {}
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] ne "met1"} continue
                    lappend boxes [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                        [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
                }
            } elseif {[[$shape getTechLayer] getName] eq "met1"} {
                set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            } else {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                        dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1 $net]
                    }
                }
            }
        }
    }
    return $bins
}

proc covering_nets {bins x0 y0 x1 y1} {
    set bin [expr {10 * $::dbu}]
    set nets {}
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach entry [dict get $bins $bx,$by] {
                lassign $entry ax0 ay0 ax1 ay1 net
                if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0 && $net ni $nets} { lappend nets $net }
            }
        }
    }
    return $nets
}

# metal 1 of a new cell, its pins and obstructions, with the spacing around it
proc metal1_of_cell {inst} {
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    set master [$inst getMaster]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
    }
    set boxes {}
    foreach shape $shapes {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "met1"} continue
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        lappend boxes [list [expr {[$box xMin] - 140}] [expr {[$box yMin] - 140}] \
            [expr {[$box xMax] + 140}] [expr {[$box yMax] + 140}]]
    }
    return $boxes
}

proc shut_in_nets {} {
    global block
    set routed {}
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            lappend routed $net
        } else {
            lappend pins {*}[$net getITerms]
        }
    }
    set bins [metal1_bins $routed]
    set free {}
    set shut 0
    foreach iterm $pins {
        set best {}
        set fewest inf
        # the via's metal 1 pad, either way round, and the spacing around it
        foreach place [via_places $iterm] {
            lassign $place x y
            foreach {half_x half_y} {285 255 255 285} {
                set nets [covering_nets $bins [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
                if {[llength $nets] < $fewest} {
                    set best $nets
                    set fewest [llength $nets]
                }
            }
            if {$fewest == 0} break
        }
        # pins above li1, such as a macro's, are reached on their own layer
        if {$fewest == inf} continue
        if {[llength $best]} {
            incr shut
            foreach net $best { dict set free $net 1 }
        }
    }
    set covered 0
    foreach inst [new_cells] {
        foreach box [metal1_of_cell $inst] {
            set nets [covering_nets $bins {*}$box]
            if {[llength $nets]} { incr covered }
            foreach net $nets { dict set free $net 1 }
        }
    }
    foreach name $::router_freed {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set free $net 1 }
    }
    puts "eco: $shut pins shut in by held wires, $covered shapes of new cells under them"
    return [dict keys $free]
}

# Every other wire is held while the router runs: its net becomes special with its shapes as special
# wires, and its own wire is set aside and given back after, so that the router can neither rip it up
# nor move it. A plain incremental route moves neighbours of the changed nets, which the plan counts
# as rerouted.
set held_wires {}
set left_free {}
proc hold_wires {} {
    global block held_wires
    set held_wires {}
    set ::free_nets {}
    set free {}
    foreach net [shut_in_nets] { dict set free $net 1 }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[dict exists $free $net]} {
            lappend ::free_nets [$net getName]
            dict set ::left_free [$net getName] 1
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {$via eq "NULL"} { error "eco: a via of [$net getName] has no definition" }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held_wires $net $wire
    }
    puts "eco: [expr {[llength $held_wires] / 2}] routed nets held while the changed ones are routed, [llength $::free_nets] left free"
}

proc release_wires {} {
    global held_wires
    foreach {net wire} $held_wires {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        $wire attach $net
    }
    set held_wires {}
}

# Violations that the router leaves against a held wire free that wire for the next try.
set router_freed {}
proc route_touched {} {
    global touched out congestion_iterations router_freed
    unroute_touched
    for {set round 0} {$round < 4} {incr round} {
        hold_wires
        global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/congestion.rpt -verbose
        detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
        release_wires
        set found 0
        set channel [open $out/drc.rpt r]
        while {[gets $channel line] >= 0} {
            if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
            incr found
            foreach source [split [string trim $sources]] {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni $router_freed} { lappend router_freed $name }
            }
        }
        close $channel
        if {$found == 0} break
        puts "eco: $found violations left, [llength $router_freed] held nets freed for the next try"
    }
    set touched {}
}

# Cells that the repairs add take the prefix too.
proc name_new_cells {} {
    global block prefix
    foreach inst [new_cells] {
        if {![string match $prefix* [$inst getName]] && ![[$inst getMaster] isFiller] \
                && ![[$inst getMaster] isSequential]} {
            $inst rename $prefix[$inst getName]
        }
    }
}

legalize $added
puts "eco: [llength $removed_fill] fill cells taken out"

# repair on estimated wires
# The new cells come at the sizes synthesis gave them and may sit far from the outputs they read.
# The old wires of the changed nets are taken off first, since a routed net is not cut for length.
unroute_touched
estimate_parasitics -placement
# The wire length limit applies to the wires the ECO makes. A release net that gains a load keeps
# the length the release gave it, and is repaired for slew and capacitance only.
repair { {repair_design -max_wire_length $eco_max_wire -slew_margin $slew_margin -cap_margin $cap_margin} } new
repair { {repair_design -slew_margin $slew_margin -cap_margin $cap_margin} } start
repair { {repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin} }
name_new_cells
set placed_cells [new_cells]
set buffers [lmap inst $placed_cells { expr {$inst in $added ? [continue] : $inst} }]
if {[llength $buffers]} { legalize $buffers }

# routing
dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
route_touched

# repair on the routed wires
set routed_names {}
set routed_masters {}
foreach inst [new_cells] {
    lappend routed_names [$inst getName]
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
extract_for_timing $rc_rules_fast $out/func_fast.spef
repair { {repair_timing -hold -hold_margin $eco_hold_margin} }
extract_for_timing $rc_rules_slow $out/func.spef
repair {
    {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
    {repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin}
}
name_new_cells
set repaired {}
foreach inst [new_cells] {
    if {[$inst getName] ni $routed_names || [[$inst getMaster] getName] ne [dict get $routed_masters [$inst getName]]} {
        lappend repaired $inst
    }
}
if {[llength $repaired]} {
    puts "eco: [llength $repaired] cells added or resized on the routed wires"
    legalize $repaired
    route_touched
}

# antennas of the new wires
# The router cures most antenna faults as it goes. What is left gets diodes and is routed again.
proc cure_antennas {} {
    global out diode_cell antenna_margin
    set antennas [check_antennas -report_file $out/antenna.rpt]
    for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
        set before [new_cells]
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        foreach inst [new_cells] {
            if {$inst in $before} continue
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        }
        name_new_cells
        route_touched
        set antennas [check_antennas -report_file $out/antenna.rpt]
    }
    if {$antennas > 0} { error "eco: $antennas antenna faults left, see $out/antenna.rpt" }
}
cure_antennas

# timing on the routed wires
extract_for_timing $rc_rules_slow $out/func.spef
set setup [sta::worst_slack -max]
extract_for_timing $rc_rules_fast $out/func_fast.spef
set hold [sta::worst_slack -min]
puts [format "eco: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]

# hold of the new scan links in shift
# The shift constraints take the place of the functional ones in this session, so this comes after
# the functional timing above. The repair may buffer the scan links alone.
suppress_message STA 3451
read_sdc -mode shift [dict get $modes shift]
extract_for_timing $rc_rules_fast $out/shift_fast.spef
set functional_nets $changed_nets
set changed_nets {}
foreach iterm $scan_links { dict set changed_nets [[$iterm getNet] getName] 1 }
set before [new_cells]
repair [list [list repair_timing -hold -hold_margin $eco_hold_margin]]
set changed_nets [dict merge $functional_nets $changed_nets]
name_new_cells
set link_buffers [lmap inst [new_cells] { expr {$inst in $before ? [continue] : $inst} }]
if {[llength $link_buffers]} {
    puts "eco: [llength $link_buffers] hold buffers on the new scan links"
    legalize $link_buffers
    route_touched
    cure_antennas
    extract_for_timing $rc_rules_fast $out/shift_fast.spef
}
set link_hold inf
foreach iterm $scan_links {
    set pin "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $pin] slack_min]
    if {![string is double -strict $slack]} { error "eco: no hold slack in shift at $pin" }
    set link_hold [expr {min($link_hold, $slack)}]
}
puts [format "eco: worst hold slack in shift on the new scan links %.3f ns" $link_hold]
if {$link_hold < 0} { error "eco: hold in shift is not met on the new scan links" }

write_verilog -remove_cells $fill_cells $out/$design.v
filler_placement -prefix ${prefix}fill_ $fill_cells
global_connect
check_placement -verbose

# start cells that moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    foreach name [lrange $moved 0 9] {
        set inst [$block findInst $name]
        puts "eco: $name was [dict get $start_cells $name], is [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]"
    }
    error "eco: [llength $moved] start cells moved or changed"
}

set channel [open $out/scan_chains.txt w]
puts $channel "# scan chains, written by flow/eco_counters.tcl from release 1.1's chains and the registers the ECO adds"
puts $channel "# chain position kind instance domain edge"
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        puts $channel "$chain $position [join $member { }]"
        incr position
    }
}
close $channel

set report [open $out/eco_summary.txt w]
foreach drive $drives { puts $report "changed register [lindex $drive 0] [lindex $drive 1]" }
set added_cells [lmap inst [new_cells] { expr {[[$inst getMaster] isFiller] ? [continue] : [$inst getName]} }]
puts $report "cells added [llength $added_cells]"
foreach name [lsort $added_cells] { puts $report "added $name [[[$block findInst $name] getMaster] getName]" }
puts $report "cells removed [llength $removed]"
foreach cell $removed { puts $report "removed [lindex $cell 0] [lindex $cell 1]" }
puts $report "fill cells replaced [llength $removed_fill]"
puts $report "nets changed and routed again [dict size $changed_nets]"
puts $report "routed nets left to the router beside them [dict size $left_free]"
puts $report [format "worst setup slack %.3f ns (maximum RC), worst hold slack %.3f ns (minimum RC)" $setup $hold]
puts $report [format "worst hold slack in shift on the new scan links %.3f ns (minimum RC)" $link_hold]
dict for {chain members} $chains {
    set flops [llength [lsearch -all -exact -index 0 $members flop]]
    puts $report "scan chain $chain flops $flops lockups [expr {[llength $members] - $flops}]"
}
close $report

write_db $out/$design.odb
write_def $out/$design.def
