source flow/open.tcl
set out $build/3_scan
file mkdir $out

read_db $build/2_floorplan/$design.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# Every flip-flop of the kit has a twin whose name adds a leading s and whose pins add SCD and SCE.
# The masters differ in their pins, so each flop is made anew under its own name and wiring.
set swapped 0
set twins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master -> base]} continue
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} { error "scan swap: $master has no scan twin" }

    set name [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend wiring [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $wiring { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict incr twins [$twin getName]
    incr swapped
}
if {$swapped == 0} { error "scan swap: no flip-flop found" }

set report [open $out/scan_swap.txt w]
puts $report "swapped $swapped"
dict for {name count} $twins { puts $report "$name $count" }
close $report

write_db $out/$design.odb
write_def $out/$design.def
