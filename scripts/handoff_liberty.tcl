set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
set out $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set library ${design}_$corner

read_liberty $out/$library.lib

set failures 0
proc fault {text} {
    incr ::failures
    puts "error $text"
}
set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} {
    puts "LIBERTY READBACK FAIL $out/$library.lib: no cell $design in a library $library"
    exit 1
}

# a top of one block instance, each pin of the view on a port of its name
set ports {}
set declarations {}
set bits 0
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port name]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        fault "pin $name has direction $direction"
        continue
    }
    set range ""
    incr bits
    if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> index
            lappend indices $index
        }
        $members finish
        incr bits [expr {[llength $indices] - 1}]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend ports $name
    lappend declarations "  $direction $range$name;"
}
$iterator finish
set arcs [llength [$cell timing_arc_sets]]
set wrapper $out/logs/check_liberty_${corner}_top.v
set channel [open $wrapper w]
puts $channel "module ${design}_top ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block ([join [lmap name $ports { string cat .$name ($name) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_top

# output arrivals
# Each clock pin of the view gets a propagated clock. The latest and earliest arrival over all
# outputs are compared from corner to corner in the manifest.
set clocks {}
foreach pin [get_lib_pins -quiet $library/$design/*] {
    if {[get_property $pin is_clock]} { lappend clocks [get_property $pin name] }
}
if {![llength $clocks]} { fault "no clock pin" }
foreach clock $clocks { create_clock -name $clock -period 100 [get_ports $clock] }
set_propagated_clock [all_clocks]
set latest ""
set earliest ""
foreach port [get_ports -quiet * -filter "direction == output"] {
    foreach side {max min} {
        foreach end [find_timing_paths -unconstrained -path_delay $side -to $port -group_path_count 1] {
            set arrival [expr {[$end data_arrival_time] * 1e9}]
            if {$side eq "max" && ($latest eq "" || $arrival > $latest)} { set latest $arrival }
            if {$side eq "min" && ($earliest eq "" || $arrival < $earliest)} { set earliest $arrival }
        }
    }
}
if {$latest eq "" || $earliest eq ""} {
    fault "no output has an arc from a clock"
    set latest 0
    set earliest 0
}
set summary [format "%s: %d pins, %d arc sets, clocks %s, outputs latest %.4f earliest %.4f ns" \
    $out/$library.lib $bits $arcs [join $clocks {, }] $latest $earliest]
if {$failures} {
    puts "LIBERTY READBACK FAIL $summary"
} else {
    puts "LIBERTY READBACK PASS $summary"
}
