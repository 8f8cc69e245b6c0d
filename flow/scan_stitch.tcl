proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block [$block makeNewNetName]]
    }
    return [$iterm getNet]
}

proc clock_pin {inst} {
    expr {[[$inst getMaster] findMTerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}
}

# clock domain and edge
# Walks back from a clock pin through buffers, inverters and clock gates to the clock switch of its
# root, and tells whether the flop takes the falling edge of that root.
proc domain_of {inst} {
    set falling [expr {[clock_pin $inst] eq "CLK_N"}]
    set net [[$inst findITerm [clock_pin $inst]] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        if {[regexp {^u_(\w+)_clock_switch\.} [$source getName] -> domain]} { return [list $domain $falling] }
        set master [[$source getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master -> clock kind]} {
            if {$kind eq "inv"} { set falling [expr {!$falling}] }
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan stitch: the clock of [$inst getName] does not lead back to a clock switch"
}

# flops behind buffers
proc source_flop {net} {
    global flop_domain
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        if {[dict exists $flop_domain [$source getName]]} { return [$source getName] }
        if {![regexp {__(clk)?(buf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_} [[$source getMaster] getName]]} { return "" }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# scan flops
set flop_domain {}
set flop_falling {}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {__s(e?df\w+)_} [[$inst getMaster] getName]]} continue
    lassign [domain_of $inst] domain falling
    dict set flop_domain [$inst getName] $domain
    dict set flop_falling [$inst getName] $falling
    lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} { error "scan stitch: $flop_count scan flops for $scan_chains chains" }

# first stages of synchronizers
# A chain must not end on one, and must not feed a lockup latch from one, since that adds a load
# beside the second stage that no scan mux hides.
set first_stages {}
foreach inst $flops {
    set name [$inst getName]
    set source [source_flop [[$inst findITerm D] getNet]]
    if {[string match {*stage1*} $name]
        || ($source ne "" && [dict get $flop_domain $source] ne [dict get $flop_domain $name])} {
        dict set first_stages $name 1
    }
}

# flops with an asynchronous reset or set
# A chain ends on one of these, so that scan_out is known once the reset is asserted.
set reset_flops {}
foreach inst $flops {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && ![regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
            dict set reset_flops [$inst getName] 1
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# strips
# Chains take equal shares of the flops in strips from west to east, so that chain k runs up and
# back down its strip between scan_in[k] and scan_out[k] on the south edge.
set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [centre $inst] 0] }]]
set strips {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    lappend strips [lmap pair [lrange $by_x $first $last] { lindex $pair 0 }]
}

# order within a strip
# Falling-edge flops shift first. Rising-edge flops follow by domain, each domain up the west half of
# the strip and back down the east half.
proc serpentine {insts} {
    set placed [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

proc is_falling {inst} {
    global flop_falling
    dict get $flop_falling [$inst getName]
}

proc ordered {strip} {
    global scan_domain_order flop_domain
    set sections {}
    foreach falling {1 0} {
        foreach domain $scan_domain_order {
            set members [lmap inst $strip {
                if {[is_falling $inst] != $falling || [dict get $flop_domain [$inst getName]] ne $domain} continue
                set inst
            }]
            if {[llength $members]} { lappend sections [list $domain $falling [serpentine $members]] }
        }
    }
    return $sections
}

# Swaps the nearest fitting flop to the end of a section. A section never ends on a first stage, and
# the last section of a chain ends on a flop with a reset.
proc settle_end {members ends_chain} {
    global first_stages reset_flops
    set last [expr {[llength $members] - 1}]
    for {set at $last} {$at >= 0} {incr at -1} {
        set name [[lindex $members $at] getName]
        if {[dict exists $first_stages $name]} continue
        if {!$ends_chain || [dict exists $reset_flops $name]} break
    }
    if {$at < 0} { error "scan stitch: no flop fits the end of a section of [llength $members]" }
    if {$at != $last} {
        set keep [lindex $members $at]
        set members [lreplace $members $at $at [lindex $members $last]]
        set members [lreplace $members $last $last $keep]
    }
    return $members
}

# end flops
# A strip whose last section holds no flop with a reset trades its first flop there for the
# nearest fitting one of the same domain and edge in the next strip, or else in the one before.
proc fits_end {inst} {
    global first_stages reset_flops
    set name [$inst getName]
    expr {[dict exists $reset_flops $name] && ![dict exists $first_stages $name]}
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex [ordered [lindex $strips $chain]] end] domain falling members
    if {[llength [lmap inst $members { if {![fits_end $inst]} continue; set inst }]]} continue
    set middle [expr {[tcl::mathop::+ {*}[lmap inst $members { lindex [centre $inst] 0 }]] / [llength $members]}]
    set traded 0
    foreach other [list [expr {$chain + 1}] [expr {$chain - 1}]] {
        if {$other < 0 || $other >= $scan_chains} continue
        set best ""
        foreach inst [lindex $strips $other] {
            if {![fits_end $inst] || [is_falling $inst] != $falling || [dict get $flop_domain [$inst getName]] ne $domain} continue
            set distance [expr {abs([lindex [centre $inst] 0] - $middle)}]
            if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
        }
        if {$best eq ""} continue
        set given [lindex $members 0]
        set here [lindex $strips $chain]
        set there [lindex $strips $other]
        lset here [lsearch -exact $here $given] $best
        lset there [lsearch -exact $there $best] $given
        lset strips $chain $here
        lset strips $other $there
        set traded 1
        break
    }
    if {!$traded} { error "scan stitch: no flop with a reset can end chain $chain" }
    puts "scan stitch: chain $chain ends on [$best getName] from strip $other"
}

set chain_file [open $out/scan_chains.txt w]
puts $chain_file "# scan chains, written by flow/scan_stitch.tcl from the first global placement"
puts $chain_file "# chain position kind instance domain edge"
set summary {}
set latch_master [[ord::get_db] findMaster $lockup_latch]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set sections [ordered [lindex $strips $chain]]
    set previous ""
    set previous_domain ""
    set previous_falling ""
    set position 0
    set latches 0
    set falling_domains {}
    foreach section $sections {
        lassign $section domain falling members
        set members [settle_end $members [expr {$section eq [lindex $sections end]}]]
        if {$falling} { dict set falling_domains $domain 1 }
        if {[dict size $falling_domains] > 1} {
            error "scan stitch: chain $chain would join falling-edge flops of two domains"
        }

        # lockup latch
        # A change of rising-edge domain passes a latch that opens while the launching clock is low,
        # so the next domain captures half a shift cycle after the data changes, whatever the skew.
        set link [expr {$previous eq "" ? $scan_in : [output_net $previous Q]}]
        if {$previous ne "" && !$falling && !$previous_falling && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
            [$latch findITerm D] connect $link
            [$latch findITerm GATE_N] connect [[$previous findITerm [clock_pin $previous]] getNet]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            set link [output_net $latch Q]
            puts $chain_file "$chain $position lockup [$latch getName] $previous_domain low"
            incr position
            incr latches
        }

        foreach inst $members {
            [$inst findITerm SCD] connect $link
            set link [output_net $inst Q]
            puts $chain_file "$chain $position flop [$inst getName] $domain [expr {$falling ? "fall" : "rise"}]"
            incr position
        }
        set previous [lindex $members end]
        set previous_domain $domain
        set previous_falling $falling
    }

    # chain output
    # The RTL ties scan_out low through a port buffer, which now takes the chain's last flop instead.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $link
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $link
        [$buffer findITerm X] connect $port_net
        $buffer setLocation {*}[$previous getLocation]
        $buffer setPlacementStatus PLACED
    }
    lappend summary [list $chain [expr {$position - $latches}] $latches [$previous getName]]
}
close $chain_file

# ties that drove only scan_out
foreach inst [$block getInsts] {
    if {![regexp {__conb_} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 } else { odb::dbNet_destroy $net }
        }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

# supplies of the latches and buffers made here
global_connect

set report [open $out/scan_stitch.txt w]
puts $report "chain flops latches last"
foreach row $summary { puts $report [join $row " "] }
close $report
