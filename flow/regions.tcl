# placement regions
# Every unit is held in a region along the data flow, west to east: the modulator domain beside
# its pins, the channel filter next to it, each finger at the port-0 edge of its delay RAM, the
# combiner and the stream arbiter between the partial-sum RAMs, the output FIFO's write side at
# port 0 of the FIFO RAM and the fabric ports at the east edge.
# The configuration decoder, whose registers set every finger and the filter, lies between the
# fingers, with the configuration FIFO east of it.
# The regions are inclusive, so the few cells of the top level and the repair buffers go where
# the placer wants them.

proc microns_box {box} {
    global dbu
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# instance names without the escapes that the database keeps before brackets
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

proc macro_box {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [microns_box [$inst getBBox]]
        }
    }
    error "regions: no macro matches $pattern"
}

lassign [microns_box [$block getCoreArea]] core_left core_bottom core_right core_top
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
set mod_clk_y [lindex [microns_box [lindex [[lindex [[$block findBTerm mod_clk] getBPins] 0] getBoxes] 0]] 1]

# the band between the macro rows
set band_bottom $core_bottom
set band_top $core_top
set west_macro $core_right
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match {*u_output_fifo*} [$inst getName]]} continue
    lassign [microns_box [$inst getBBox]] left bottom right top
    set west_macro [expr {min($west_macro, $left)}]
    if {$bottom > $core_middle} {
        set band_top [expr {min($band_top, $bottom - $macro_halo)}]
    } else {
        set band_bottom [expr {max($band_bottom, $top + $macro_halo)}]
    }
}
lassign [macro_box {u_output_fifo*u_ram*}] fifo_left fifo_bottom fifo_right fifo_top

set regions {}
set modulator_right [expr {$core_left + $modulator_region_width}]
dict set regions modulator [list $core_left [expr {$mod_clk_y - $modulator_region_height / 2.0}] \
    $modulator_right [expr {$mod_clk_y + $modulator_region_height / 2.0}]]
dict set regions filter [list $modulator_right $core_bottom [expr {$west_macro - $macro_halo}] $core_top]
set finger_rights {}
foreach inst [$block getInsts] {
    if {![regexp {^g_finger\[(\d+)\]\..*u_delay_ram} [plain_name $inst] -> index]} continue
    lassign [microns_box [$inst getBBox]] left bottom right top
    if {$bottom > $core_middle} {
        dict set regions finger$index [list $left [expr {$band_top - $finger_region_depth}] $right $band_top]
    } else {
        dict set regions finger$index [list $left $band_bottom $right [expr {$band_bottom + $finger_region_depth}]]
        lappend finger_rights $right
    }
}
set combiner_left [expr {[tcl::mathfunc::max {*}$finger_rights] + $macro_halo}]
# The decoder's registers set every finger and the filter, so it stands between the fingers.
dict set regions decoder [list [expr {$west_macro}] [expr {$band_bottom + $finger_region_depth + $macro_halo}] \
    [expr {[tcl::mathfunc::max {*}$finger_rights]}] [expr {$band_top - $finger_region_depth - $macro_halo}]]

# Synthesis merges the read multiplexer of the configuration FIFO into the decoder, and the FIFO's
# 33 bits of write data come from the fabric ports. The FIFO therefore stands beside the decoder,
# at the west end of the combiner band. Placed east of the SRAMs, its entry bits crossed finger 1
# and overflowed global routing there. Farther west, inside the decoder region, the fab_clk tree
# outgrew its insertion delay limit.
set decoder_box [dict get $regions decoder]
dict set regions configuration [list $combiner_left [lindex $decoder_box 1] \
    [expr {$combiner_left + $configuration_region_width}] [lindex $decoder_box 3]]
dict set regions combiner [list [expr {$combiner_left + $configuration_region_width + $macro_halo}] $band_bottom \
    [expr {$fifo_left - $macro_halo}] [expr {$band_top - $finger_region_depth}]]
dict set regions output [list $fifo_left $band_bottom $fifo_right [expr {$fifo_bottom - $macro_halo}]]
dict set regions fabric [list [expr {$fifo_right + $macro_halo}] $band_bottom $core_right $band_top]

# members
set members {
    modulator     {u_front_decimator.* u_sample_fifo.* u_sample_fifo_wr_reset_sync.* u_mod_reset_core_sync.*
                   u_mod_clear_core_sync.* u_mod_reset_sync.* u_gsm_mode_sync.*}
    filter        {u_channel_filter.*}
    combiner      {u_combiner.* u_chip_timer.* u_stream_arbiter.*}
    decoder       {u_config_decoder.*}
    output        {u_output_fifo.*}
    configuration {u_config_fifo.* u_fab_reset_core_sync.* u_fab_clear_core_sync.*}
    fabric        {u_axis_input.* u_axis_output.* u_fab_reset_sync.* u_core_reset_fab_sync.* u_core_clear_fab_sync.*
                   u_reply_waiting_sync.*}
}
foreach name [dict keys $regions] {
    if {[regexp {^finger(\d+)$} $name -> index]} { dict set members $name [list "g_finger\\\[$index\\\].*"] }
}

# read multiplexer of the configuration FIFO
# The two levels of gates behind the 264 entry registers are the FIFO's read multiplexer, which
# synthesis put into the decoder. Held there, all 264 entry bits crossed the boundary between the
# two regions and overflowed global routing along it. They go to the configuration region, so that
# only the 33 bits of read data cross.
set read_mux {}
set front {}
foreach inst [$block getInsts] {
    if {[string match {u_config_fifo.u_async_fifo.entry*} [plain_name $inst]]} { lappend front $inst }
}
if {[llength $front] != 264} { error "regions: [llength $front] entry registers of the configuration FIFO, not 264" }
for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || ![string match u_config_decoder.* [plain_name $gate]]} continue
                if {[regexp {__s?e?df|__dl} [[$gate getMaster] getName]] || [dict exists $read_mux $gate]} continue
                dict set read_mux $gate 1
                lappend next $gate
            }
        }
    }
    set front $next
}
puts "read multiplexer: [dict size $read_mux] cells of the decoder to the configuration region"

set groups {}
dict for {name box} $regions {
    lassign $box left bottom right top
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    dict set groups $name [odb::dbGroup_create $region $name]
}
set counts {}
set matched {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set name [plain_name $inst]
    if {[dict exists $read_mux $inst]} {
        [dict get $groups configuration] addInst $inst
        dict incr counts configuration
        continue
    }
    dict for {region patterns} $members {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                [dict get $groups $region] addInst $inst
                dict incr counts $region
                dict set matched $pattern 1
                break
            }
        }
    }
}
dict for {region patterns} $members {
    foreach pattern $patterns {
        if {![dict exists $matched $pattern]} { error "regions: no cell matches $pattern of region $region" }
    }
}
dict for {name box} $regions {
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    if {!$count} { error "regions: no cell in region $name" }
    puts [format "region %-13s %5d cells in %.0f %.0f %.0f %.0f" $name $count {*}$box]
}
