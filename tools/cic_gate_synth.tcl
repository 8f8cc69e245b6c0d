lassign $argv out threads liberty tech_lef cell_lef
set sources [lrange $argv 5 end]
file mkdir $out
set_thread_count $threads

read_liberty $liberty
read_lef $tech_lef
read_lef $cell_lef

# registers and clock gates as written, so that the proof can match them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top front_decimator {*}$sources
link_design
set_dont_touch [get_cells -hierarchical *u_cell]

create_clock -name mod_clk -period 16.276 [get_ports clk]

synthesize -stages $out/stages
write_netlist -flat -paths $out/netlist.v
