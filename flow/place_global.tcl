source flow/open.tcl
set out $build/4_place_global
file mkdir $out

read_db $build/3_scan/$design.odb
read_sdc [dict get $modes func]
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/regions.tcl

# first placement, for the chain order
global_placement -density $place_density

# chains
source flow/scan_stitch.tcl

# placement with the chains
global_placement -density $place_density -timing_driven -routability_driven -skip_initial_place

# dense patch of the filter
# Six of the nine stream windows of the FIR read the late half of its delay line, so the placement
# packs a patch of the filter with about half again its usual pins, and the met2 columns over it
# overflowed in global routing. Where a 69 um bin of the filter's column holds more than 1.2 times
# the median pin count, its FIR cells and repeaters get a free site on each side, and a second
# pass spreads them. That pass is not timing-driven, because it would buffer the design once more.
set bin [expr {round(69.0 * $dbu)}]
lassign [dict get $regions filter] filter_left - filter_right -
set bin_pins {}
set bin_cells {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {[$inst getGroup] eq "NULL"} {
        if {$x < $filter_left * $dbu || $x > $filter_right * $dbu} continue
    } elseif {![string match {u_channel_filter.u_fir_filter.*} [$inst getName]]} continue
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { incr pins }
    }
    dict incr bin_pins $key $pins
    dict lappend bin_cells $key $inst
}
set sorted_pins [lsort -integer [dict values $bin_pins]]
set median [lindex $sorted_pins [expr {[llength $sorted_pins] / 2}]]
set limit [expr {1.2 * $median}]
set padded {}
dict for {key pins} $bin_pins {
    if {$pins > $limit} { lappend padded {*}[dict get $bin_cells $key] }
}
if {![llength $padded]} { error "place_global: no bin of the filter above $limit pins" }
set_placement_padding -instances $padded -left 1 -right 1
puts [format "dense patch: %d cells padded in bins over %.0f pins (median %d)" [llength $padded] $limit $median]
global_placement -density $place_density -routability_driven -incremental

# read registers
# At this density the registers that take a macro's read data drift up to 140 um from their pins.
# Each is put just outside the halo, opposite its pin, and legalized with the rest.
set reach [expr {round(($macro_halo + 4.0) * $dbu)}]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$y - [$box yMin] <= [$box yMax] - $y} {
            set y [expr {[$box yMin] - $reach}]
        } else {
            set y [expr {[$box yMax] + $reach}]
        }
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $macro || ![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
            $inst setLocation $x $y
        }
    }
}

# repeaters of the placer
# Timing-driven placement adds repeaters while the regions stand. They belong to no region and
# landed in the gaps between the regions, several hundred um from their nets, whose wires then
# overflowed the mouth between the odd and output FIFO RAMs. Each is moved to the median of the
# pins it connects, four times over so that chains straighten, and legalized with the rest.
proc pin_median {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
        foreach term [$net getBTerms] {
            lassign [$term getFirstPinLocation] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
    }
    if {[llength $xs] < 2} { return {} }
    set middle [expr {[llength $xs] / 2}]
    list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

set repeaters {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
    if {[regexp {__(buf|inv|bufinv)_\d+$} [[$inst getMaster] getName]]} { lappend repeaters $inst }
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $repeaters {
        set point [pin_median $inst]
        if {$point eq ""} continue
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
            [expr {[lindex $point 1] - [$master getHeight] / 2}]
    }
}
puts "repeaters: [llength $repeaters] moved to their pins"

# The regions have placed the units. Legalization and the repairs that follow would push the clock
# and repair buffers that they add out of any region, so the regions end here.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
