set multi_corner 1
source flow/open.tcl
set out $build/8_route
file mkdir $out

read_db $build/7_route_global/$design.odb
set ::clock_tree_built 1
read_sdc [dict get $modes func]
source $platform/setRC.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# the netlist leaves out the fill cells, which carry no logic
write_verilog $out/$design.v

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/$design.odb
write_def $out/$design.def
