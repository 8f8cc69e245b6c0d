source flow/settings.tcl
set out $build/1_synth
file mkdir $out
set_thread_count $threads

read_liberty $cell_liberty
foreach lib $macro_liberty { read_liberty $lib }
set_dont_use $dont_use
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

set parameters [expr {$env(NUM_FINGERS) eq "" ? {} : [list -parameter NUM_FINGERS=$env(NUM_FINGERS)]}]
# Modules are kept only to name the cells, with logic optimised across their borders, so that
# every cell in the flat netlist carries its unit's instance path for the floorplan's regions.
set_keep_hierarchy -all -across
read_rtl -top $design {*}$parameters {*}$env(RTL_FILES)

# registers as written
# Sign-off pairs the netlist with the RTL register by register, so none is joined, dropped or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# instantiated cells
# The clock switches, the clock gates and the reset bypass stay as the wrappers place them.
set_dont_touch [get_cells -hierarchical {u_cell u_clock_nor u_clock_out u_bypass}]

read_sdc -read_dir /opt/signoff [dict get $modes func]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_netlist -flat -paths $out/$design.v
