source flow/open.tcl
set out $build/4_place_global
file mkdir $out

read_db $build/3_scan/$design.odb
read_sdc [dict get $modes func]
source $platform/setRC.tcl
set block [ord::get_db_block]

# first placement, for the chain order
global_placement -density $place_density

# chains
source flow/scan_stitch.tcl

# placement with the chains
global_placement -density $place_density -timing_driven -skip_initial_place

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
