lassign $argv netlist report

set channel [open $netlist r]
set counts {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sky130_\w+)\s+\S+\s*\(} $line -> master]} { dict incr counts $master }
}
close $channel

set total 0
set buffers 0
set ties 0
set registers 0
set macros 0
set physical 0
# buffers are buf and clkbuf, ties are conb, and taps and fill are no cells of the logic
dict for {master count} $counts {
    if {[regexp {__(tapvpwrvgnd|fill|decap)} $master]} { incr physical $count; continue }
    incr total $count
    if {[regexp {__(clk)?buf_\d+$} $master]} { incr buffers $count }
    if {[regexp {__conb_} $master]} { incr ties $count }
    if {[regexp {__s?e?df\w+_\d+$} $master]} { incr registers $count }
    if {[string match sky130_sram_* $master]} { incr macros $count }
}

set lines [list \
    "cells $total" \
    "cells_without_buffers_and_ties [expr {$total - $buffers - $ties}]" \
    "buffers $buffers" \
    "ties $ties" \
    "registers $registers" \
    "macros $macros" \
    "taps_and_fill $physical"]
if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
}
puts [join $lines \n]
