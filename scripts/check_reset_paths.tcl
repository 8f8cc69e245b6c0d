proc fail {text} {
    puts "RESET PATHS ERROR: $text"
    exit 2
}

foreach name {PDK_ROOT RESET_PATHS_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set netlist $::env(RESET_PATHS_NETLIST)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set ram_master sky130_sram_2kbyte_1rw1r_32x512_8
set reset_ports {core_rst_n mod_rst_n fab_rst_n}
set clock_ports {core_clk fab_clk}

# libraries and netlist
set libraries [list \
    $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
foreach file [concat $libraries [list $netlist]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
if {![link_design $design]} {
    fail "$design does not link"
}

# every leaf cell needs its timing arcs, or the walk stops short at it
# Tap and fill cells have no signal pins and no Liberty view, and are passed over.
set unknown {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[info exists master_seen($master)]} {
        continue
    }
    set master_seen($master) 1
    if {[get_property $cell is_hierarchical] || [llength [get_pins -quiet -of_objects $cell]] == 0} {
        continue
    }
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        lappend unknown $master
    }
}
if {[llength $unknown] > 0} {
    fail "cells without a Liberty view: [join $unknown { }]"
}

# the output FIFO's RAM
set rams {}
foreach cell [get_cells -hierarchical -filter "ref_name == $ram_master" *] {
    if {[string match *u_output_fifo* [get_full_name $cell]]} {
        lappend rams $cell
    }
}
if {[llength $rams] != 1} {
    fail "expected one $ram_master under u_output_fifo, found [llength $rams]"
}
set ram [lindex $rams 0]
set ram_name [get_full_name $ram]
set ram_pins [get_pins -of_objects $ram -filter "direction == input"]
puts "RAM $ram_name ($ram_master), [llength $ram_pins] input pins"
if {[llength $ram_pins] != 59} {
    fail "expected 59 input pins on $ram_name"
}

foreach port [concat $reset_ports $clock_ports] {
    if {[llength [get_ports -quiet $port]] != 1} {
        fail "no port $port"
    }
}

# walk back from the RAM pins
# Wires, logic and the asynchronous set and clear arcs of registers are followed.
# A register's clock-to-output arc and a latch's data arc end the walk.
set follow {wire combinational {Reg Set/Clr} {tristate enable} {tristate disable}}
set queue {}
foreach pin $ram_pins {
    set name [get_full_name $pin]
    set toward($name) ""
    set via($name) ""
    lappend queue $pin
}
set reached_ports {}
set visited 0
while {[llength $queue] > 0} {
    set pin [lindex $queue end]
    set queue [lreplace $queue end end]
    set name [get_full_name $pin]
    incr visited
    if {[$pin is_top_level_port]} {
        lappend reached_ports $name
        continue
    }
    foreach edge [get_timing_edges -to $pin] {
        set role [$edge role]
        if {[lsearch -exact $follow $role] < 0} {
            continue
        }
        set from [$edge from_pin]
        set from_name [get_full_name $from]
        if {[info exists toward($from_name)]} {
            continue
        }
        set toward($from_name) $name
        set via($from_name) $role
        lappend queue $from
    }
}
set reached_ports [lsort -unique $reached_ports]
puts "fan-in walk: $visited pins, ports reached: [join $reached_ports { }]"

foreach port $clock_ports {
    if {[lsearch -exact $reached_ports $port] < 0} {
        fail "the walk did not reach $port from the RAM clock pins"
    }
}

set violations 0
foreach port $reset_ports {
    if {[lsearch -exact $reached_ports $port] < 0} {
        puts "fan-in walk: $port reaches no RAM input pin"
        continue
    }
    incr violations
    puts "fan-in walk: $port reaches a RAM input pin"
    puts "  step $port"
    set step $port
    while {$toward($step) ne ""} {
        puts [format "  step %-64s %s" $toward($step) "($via($step))"]
        set step $toward($step)
    }
}

# timing paths through the RAM pins
# The set and clear arcs are off in timing analysis by default. They are turned on here so that
# a path may pass a register through them.
set sta_preset_clear_arcs_enabled 1
foreach port $reset_ports {
    set reach [find_timing_paths -from [get_ports $port] -unconstrained \
        -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $reach] == 0} {
        fail "no timing path starts at $port"
    }
    set paths [find_timing_paths -from [get_ports $port] -through $ram_pins -unconstrained \
        -group_path_count 1000 -endpoint_path_count 1]
    puts "timing paths: $port reaches [llength $reach] endpoints, [llength $paths] of them through RAM input pins"
    if {[llength $paths] > 0} {
        incr violations
        report_checks -from [get_ports $port] -through $ram_pins -unconstrained \
            -group_path_count 5 -endpoint_path_count 1 -format end
        report_checks -from [get_ports $port] -through $ram_pins -unconstrained
    }
}

if {$violations > 0} {
    puts "RESET PATHS FAIL: an asynchronous reset reaches $ram_name other than through a register's data input"
    exit 1
}
puts "RESET PATHS PASS: none of [join $reset_ports {, }] reaches $ram_name other than through a register's data input"
exit 0
