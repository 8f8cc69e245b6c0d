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

# The regions have placed the units. Legalization and the repairs that follow would push the clock
# and repair buffers that they add out of any region, so the regions end here.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
