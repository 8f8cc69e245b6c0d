source flow/open.tcl
set stage $::env(STAGE)
set out $build/$stage

read_db $out/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# cells by kind
# Hold buffers are the cells that hold repair names hold*, and fill and tap cells count apart.
set counts [dict create logic 0 hold 0 tap 0 fill 0 macro 0]
set areas [dict create logic 0.0 hold 0.0 tap 0.0 fill 0.0 macro 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[$master isFiller] || [string match FILLER_* [$inst getName]]} {
        set kind fill
    } elseif {[string match hold* [$inst getName]]} {
        set kind hold
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

set cell_area [expr {[dict get $areas logic] + [dict get $areas hold]}]
set report [open $out/summary.txt w]
puts $report "stage $stage"
puts $report [format "cells %d (hold buffers %d, without taps, fill and macros)" \
    [expr {[dict get $counts logic] + [dict get $counts hold]}] [dict get $counts hold]]
puts $report [format "cell area %.0f um2, hold buffers %.0f um2 (%.2f %%)" $cell_area [dict get $areas hold] \
    [expr {100.0 * [dict get $areas hold] / $cell_area}]]
puts $report [format "taps %d, fill %d, macros %d" [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]
puts $report [format "utilization %.2f %% (cells, taps and macros over the core)" \
    [expr {100.0 * ($cell_area + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]]
close $report
