set multi_corner 1
source flow/open.tcl
set out $build/7_route_global
file mkdir $out

read_db $build/6_cts/$design.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [dict get $modes func]
source $platform/setRC.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# layers
dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/congestion.rpt -verbose

# Slew and load, with the case of the test pins lifted as in the clock tree stage, so that the nets
# behind them are repaired too.
proc repair_electrical {} {
    global modes slew_margin cap_margin
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    read_sdc [dict get $modes func]
    estimate_parasitics -global_routing
}

# repair on routed parasitics
repair_electrical
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# port buffers
# Setup repair can take out the buffer behind a port, so every signal port is checked for a
# buffer between it and the logic and gets one where it has none.
proc is_buffer {inst} { regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName] }
set port_buffers 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$term getIoType] eq "INPUT" && [$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} { set bare 1 }
        if {[$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![is_buffer [$iterm getInst]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer
    incr port_buffers
}
puts "port buffers: $port_buffers added"
repair_electrical
detailed_placement
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/congestion.rpt -verbose

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/congestion.rpt -verbose

write_db $out/$design.odb
write_def $out/$design.def
