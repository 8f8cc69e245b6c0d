set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
set build $::env(FLOW_BUILD)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set_thread_count $::env(THREADS)

# design at every corner, with the hand-off parasitics
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $build/views/*.lef]] { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
    foreach lib [lsort [glob $build/views/*.lib]] { read_liberty -corner $corner $lib }
}
read_def $::env(ROUTE_DEF)
foreach corner $corners { read_spef -corner $corner $out/${design}_$corner.spef }

# constraints
# With all corners loaded, at_mean_arrival names the register nearest the mean clock arrival at
# every corner, so one file serves them all.
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $out/logs/${mode}_written.sdc

# The SRAM derates come out once for each corner's copy of the library, and are kept once.
set channel [open $out/logs/${mode}_written.sdc r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set kept {}
set derates {}
foreach line $lines {
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $derates $line]} continue
        dict set derates $line 1
    }
    lappend kept $line
}
set channel [open $out/${design}_$mode.sdc w]
puts $channel "# constraints/$mode.sdc on the routed layout, port budgets resolved, written by scripts/handoff_sdc.tcl"
puts $channel [join $kept "\n"]
close $channel

# reference slacks
# The constraints set the output loads after the parasitics were read, and the timer counts such a
# load only once the parasitics are read again. The timing readback must find the same worst slack
# in every path group.
foreach corner $corners { read_spef -corner $corner $out/${design}_$corner.spef }
set channel [open $out/logs/${mode}_slacks.txt w]
foreach corner $corners {
    foreach side {max min} {
        foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            puts $channel [format "%s %s %s %.4f" $corner $side [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
        }
    }
}
close $channel
puts "HANDOFF CONSTRAINTS DONE $mode"
