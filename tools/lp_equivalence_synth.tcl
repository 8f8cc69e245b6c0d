lassign $argv out threads
set files [lrange $argv 2 end]
file mkdir $out
set_thread_count $threads

# cells first, then the SRAM views
foreach lib [lsearch -all -inline -glob $files *.lib] { read_liberty $lib }

# registers and clock gates as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top unzha_rake {*}[lsearch -all -inline -glob $files *.v]
link_design
set_dont_touch [get_cells -hierarchical {*u_cell *u_clock_nor *u_clock_out *u_bypass}]

# The netlist only carries one RTL into the proof against the other, so it is built for area
# without constraints.
synthesize -effort low
report_results > $out/results.txt
write_netlist -flat -paths $out/netlist.v
