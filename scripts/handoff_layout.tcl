set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
set out $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(CHECK_VIEWS)/*.lef]] { read_lef $lef }
read_lef $out/$design.lef
read_def $out/$design.def

set failures {}
proc fault {text} {
    lappend ::failures $text
    puts "error $text"
}
proc rect {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc inside {inner outer} {
    lassign $inner x1 y1 x2 y2
    lassign $outer a1 b1 a2 b2
    expr {$x1 >= $a1 && $y1 >= $b1 && $x2 <= $a2 && $y2 <= $b2}
}
proc overlap {first second} {
    lassign $first x1 y1 x2 y2
    lassign $second a1 b1 a2 b2
    expr {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2}
}

# routed design
set block [ord::get_db_block]
if {[$block getName] ne $design} { fault "DEF design is [$block getName]" }
set die [rect [$block getDieArea]]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { fault "$unplaced instances of the DEF are not placed" }
set supplies [lsort [lmap net [$block getNets] { if {[$net isSpecial]} { $net getName } else continue }]]

# Every supply pin of every cell and SRAM is on a net that leaves the block by a supply pin of the
# same use.
set joined {}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
    foreach iterm [$inst getITerms] {
        set use [[$iterm getMTerm] getSigType]
        if {$use ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || ![llength [lmap bterm [$net getBTerms] { if {[$bterm getSigType] eq $use} { set bterm } else continue }]]} {
            fault "[$inst getName]/$name is on no supply pin"
            continue
        }
        dict set joined [$net getName] $name 1
    }
}
set joins [join [lmap net [lsort [dict keys $joined]] { string cat "$net joins [join [lsort [dict keys [dict get $joined $net]]] {, }]" }] "; "]
set counts [list instances [llength [$block getInsts]] nets [llength [$block getNets]] \
    pins [llength [$block getBTerms]] special [llength $supplies]]
set channel [open $out/logs/check_def_counts.txt w]
puts $channel $counts
close $channel
set def_summary "$out/$design.def: [dict get $counts instances] instances with $macros SRAMs,\
    [dict get $counts nets] nets, [dict get $counts pins] pins, $joins"
if {[llength $failures]} {
    puts "DEF READBACK FAIL $def_summary"
} else {
    puts "DEF READBACK PASS $def_summary"
}
set def_failures [llength $failures]

# abstract against the routed design
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fault "no macro $design in $out/$design.lef"
    puts "LEF READBACK FAIL $out/$design.lef"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
if {![$master isBlock]} { fault "macro $design is not of class BLOCK" }
if {[$master getWidth] != [lindex $die 2] - [lindex $die 0] || [$master getHeight] != [lindex $die 3] - [lindex $die 1]} {
    fault "macro size [$master getWidth] by [$master getHeight] differs from the die $die"
}

# Each DEF pin keeps its name, use, layer and shape in the abstract, on an edge of the block.
set sides {}
set mterms {}
foreach mterm [$master getMTerms] { dict set mterms [$mterm getName] $mterm }
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $mterms $name]} {
        fault "pin $name of the DEF is not in the abstract"
        continue
    }
    set mterm [dict get $mterms $name]
    dict unset mterms $name
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        fault "pin $name is [$mterm getSigType] [$mterm getIoType] in the abstract, [$bterm getSigType] [$bterm getIoType] in the DEF"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes [list [[$box getTechLayer] getName] {*}[rect $box]] }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set shape [list [[$box getTechLayer] getName] {*}[rect $box]]
            if {$shape ni $shapes} { fault "pin $name: DEF shape $shape is not in the abstract" }
            lassign $shape layer x1 y1 x2 y2
            lassign $die d1 e1 d2 e2
            set side [expr {$x1 == $d1 ? "west" : $x2 == $d2 ? "east" : $y1 == $e1 ? "south" : $y2 == $e2 ? "north" : ""}]
            if {$side eq ""} {
                fault "pin $name: shape $shape is not on an edge"
                continue
            }
            dict incr sides "[expr {[$bterm getSigType] in {POWER GROUND} ? {supply} : {signal}}] $side $layer"
        }
    }
    if {[llength $shapes] != [llength [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]]} {
        fault "pin $name has [llength $shapes] shapes in the abstract"
    }
}
foreach name [dict keys $mterms] { fault "pin $name of the abstract is not in the DEF" }
foreach supply {POWER GROUND} {
    if {![llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] eq $supply} { set bterm } else continue }]]} {
        fault "no $supply pin"
    }
}

# Obstructions close li1 to met4 over the whole block, and on met5 lie on the grid's straps, clear of
# the pins.
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} { lappend straps [rect $box] }
        }
    }
}
set pin_shapes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend pin_shapes [list [[$box getTechLayer] getName] {*}[rect $box]] }
    }
}
set closed {}
set met5_obstructions 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set shape [rect $box]
    if {$layer in {li1 met1 met2 met3 met4}} {
        if {$shape eq $die} { lappend closed $layer }
    } elseif {$layer eq "met5"} {
        incr met5_obstructions
        if {![llength [lmap strap $straps { if {[inside $shape $strap]} { set strap } else continue }]]} {
            fault "met5 obstruction $shape lies off the grid's straps"
        }
        foreach pin $pin_shapes {
            if {[lindex $pin 0] eq "met5" && [overlap $shape [lrange $pin 1 end]]} {
                fault "met5 obstruction $shape covers a pin at [lrange $pin 1 end]"
            }
        }
    } else {
        fault "obstruction on $layer"
    }
}
foreach layer {li1 met1 met2 met3 met4} {
    if {$layer ni $closed} { fault "$layer is not closed over the whole block" }
}
if {!$met5_obstructions} { fault "no obstruction on met5" }

set pin_summary [join [lmap {key count} [lsort -stride 2 $sides] { format "%d %s" $count $key }] ", "]
set lef_summary "$out/$design.lef: [llength [$master getMTerms]] pins ($pin_summary), li1 to met4 closed,\
    $met5_obstructions met5 obstructions on the straps"
if {[llength $failures] > $def_failures} {
    puts "LEF READBACK FAIL $lef_summary"
} else {
    puts "LEF READBACK PASS $lef_summary"
}
