source flow/open.tcl
set out $build/5_place_detail
file mkdir $out

read_db $build/4_place_global/$design.odb
read_sdc [dict get $modes func]
source $platform/setRC.tcl

# electrical repair
# This also buffers scan_en, which reaches every scan flop.
estimate_parasitics -placement
repair_design

# legal placement
# conb_1 beside some cells breaks the kit's npc.2 rule, so tie cells keep a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
