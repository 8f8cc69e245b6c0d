# hand-off views from the routed layout: abstract, netlist, parasitics, timing views
set design unzha_rake
set build $::env(FLOW_BUILD)
set out $::env(HANDOFF_DIR)
set route_def $::env(ROUTE_DEF)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_liberty [dict create \
    ss_100C_1v60 $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt_025C_1v80 $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff_n40C_1v95 $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set_thread_count $::env(THREADS)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $build/views/*.lef]] { read_lef $lef }
read_liberty [dict get $corner_liberty $corner]
foreach lib [lsort [glob $build/views/*.lib]] { read_liberty $lib }
read_def $route_def

# views that do not depend on the corner
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog $out/$design.v
}

# parasitics with the platform's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef

# A timing view must not count the port drivers of the block's own constraints into its arcs, so
# the drive is made ideal after the constraints are read.
set ::clock_tree_built 1
source constraints/func.sdc
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
