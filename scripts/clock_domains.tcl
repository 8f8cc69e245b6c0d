set ::clock_tree_built 0
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
read_liberty $::env(CHECK_LIBERTY)
foreach lib [lsort [glob $::env(CHECK_VIEWS)/*.lib]] { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_sdc $::env(CHECK_FUNC_SDC)

# tree of each clock pin
# In shift scan_clk drives all three trees, so the shift reports take each pin's tree from here.
set out [open $::env(CHECK_DOMAINS) w]
set counts {}
foreach clock {core_clk mod_clk fab_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        # a macro with two ports lists both clock pins under each of its clocks
        if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        puts $out "$clock [get_full_name $pin]"
        dict incr counts $clock
    }
}
close $out
puts "clock pins by tree: $counts"
