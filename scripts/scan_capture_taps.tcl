proc fail {message} {
    puts stderr $message
    exit 1
}

lassign $argv chain_file netlist output
if {$output eq ""} {
    fail "usage: tclsh scan_capture_taps.tcl CHAIN_FILE NETLIST OUTPUT"
}

# chain list
set channel [open $chain_file r]
set flops {}
set lockups {}
set domains {}
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\d+) (\d+) (flop|lockup) (\S+) (core|mod|fab) (rise|low)$} $line -> chain position kind instance domain edge]} {
        fail "$chain_file:$number: unparsed line: $line"
    }
    if {[dict exists $flops $chain]} {
        set expected [expr {[llength [dict get $flops $chain]] + [dict get $lockups $chain]}]
    } else {
        set expected 0
        dict set flops $chain {}
        dict set lockups $chain 0
    }
    if {$position != $expected} {
        fail "$chain_file:$number: chain $chain has position $position where $expected was due"
    }
    if {$kind eq "lockup"} {
        dict incr lockups $chain
        continue
    }
    if {$edge ne "rise"} {
        fail "$chain_file:$number: flop $instance captures on edge $edge"
    }
    set instance [string map {\\ {}} $instance]
    if {[dict exists $domains $instance]} {
        fail "$chain_file:$number: flop $instance is listed twice"
    }
    dict lappend flops $chain $instance
    dict set domains $instance $domain
}
close $channel

set chains [lsort -integer [dict keys $flops]]
if {![llength $chains] || [lindex $chains end] != [llength $chains] - 1} {
    fail "$chain_file: chains are not numbered from 0 without gaps: $chains"
}

# netlist cells and the nets their outputs drive
set channel [open $netlist r]
set text [read $channel]
close $channel
set cells {}
set pins {}
set drivers {}
set memories {}
set outputs {X Y Q Q_N GCLK COUT SUM HI LO dout0 dout1}
foreach statement [split $text ";"] {
    if {![regexp {^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell instance connections]} {
        continue
    }
    set instance [string trimleft $instance \\]
    dict set cells $instance $cell
    set connected {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
        dict set connected $pin $net
        if {$pin in $outputs} {
            foreach bit [split [string trim $net "{} "] ,] {
                dict set drivers [string trim $bit] [list $instance $pin]
            }
        }
    }
    dict set pins $instance $connected
    if {[regexp {^sky130_sram_\w+_32x(\d+)_8$} $cell -> words]} {
        lappend memories $instance $words
    }
}
unset text
if {![dict size $cells]} {
    fail "$netlist: no cells found"
}

proc pin {instance name} {
    global pins
    if {![dict exists $pins $instance $name]} {
        fail "cell $instance has no pin $name"
    }
    return [dict get $pins $instance $name]
}

# Walks back from a clock pin through buffers and inverters. Stops at a clock gate, a clock
# switch or a port, and returns the stop and the inversions passed.
proc walk_back {net} {
    global cells drivers
    set inversions 0
    while {1} {
        if {![dict exists $drivers $net]} {
            return [list port $net $inversions]
        }
        set instance [lindex [dict get $drivers $net] 0]
        set cell [dict get $cells $instance]
        if {[regexp {__(clkbuf|buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $cell]} {
            set net [pin $instance A]
        } elseif {[regexp {__(clkinv|inv|clkinvlp)_\d+$} $cell]} {
            incr inversions
            set net [pin $instance A]
        } elseif {[regexp {__sdlclkp_\d+$} $cell]} {
            return [list gate $instance $inversions]
        } elseif {[regexp {__nor2_\d+$} $cell]} {
            return [list switch $instance [expr {$inversions + 1}]]
        } else {
            fail "clock net $net is driven by $cell $instance"
        }
    }
}

# A switch joins a gated functional clock and a gated scan_clk in a NOR gate, whose inversion the
# clock inverter after it undoes. Its domain is the functional port.
set switch_ports {}
proc switch_port {switch} {
    global switch_ports
    if {[dict exists $switch_ports $switch]} {
        return [dict get $switch_ports $switch]
    }
    set found {}
    foreach input {A B} {
        lassign [walk_back [pin $switch $input]] kind gate
        if {$kind ne "gate"} {
            fail "input $input of clock switch $switch does not come from a clock gate"
        }
        lassign [walk_back [pin $gate CLK]] kind port inversions
        if {$kind ne "port" || $inversions % 2} {
            fail "clock gate $gate of switch $switch is not clocked from a port"
        }
        lappend found $port
    }
    set functional [lsearch -all -inline -not -exact $found scan_clk]
    if {[llength $functional] != 1 || "scan_clk" ni $found} {
        fail "clock switch $switch joins [join $found { and }], not scan_clk and one functional clock"
    }
    dict set switch_ports $switch [lindex $functional 0]
    return [lindex $functional 0]
}

# Returns the functional port and the clock gates between it and the pin.
proc clock_source {net} {
    set gates {}
    set inversions 0
    while {1} {
        lassign [walk_back $net] kind stop inverted
        incr inversions $inverted
        switch $kind {
            port {
                fail "clock net $net reaches port $stop without a clock switch"
            }
            gate {
                lappend gates $stop
                set net [pin $stop CLK]
            }
            switch {
                if {$inversions % 2} {
                    fail "clock path through [join $gates {, }] is inverted"
                }
                return [list [switch_port $stop] $gates]
            }
        }
    }
}

# Whether a net depends on an SRAM output through logic alone. Flops, latches, clock gates, ties
# and ports end the cone.
set memory_reach {}
proc reads_memory {net} {
    global cells drivers memory_reach outputs pins
    if {[dict exists $memory_reach $net]} {
        return [dict get $memory_reach $net]
    }
    dict set memory_reach $net 0
    set result 0
    if {[dict exists $drivers $net]} {
        set instance [lindex [dict get $drivers $net] 0]
        set cell [dict get $cells $instance]
        if {[string match sky130_sram_* $cell]} {
            set result 1
        } elseif {![regexp {__(s?e?df\w*|dlx\w*|sdlclkp|conb)_\d+$} $cell]} {
            dict for {pin input} [dict get $pins $instance] {
                if {$pin ni $outputs && [reads_memory $input]} {
                    set result 1
                    break
                }
            }
        }
    }
    dict set memory_reach $net $result
    return $result
}

# flop models
set domain_ports {core core_clk mod mod_clk fab fab_clk}
set domain_numbers {core 0 mod 1 fab 2}

# every flop of the netlist on a chain
dict for {instance cell} $cells {
    if {[regexp {__(s?e?df\w*)_\d+$} $cell] && ![dict exists $domains $instance]} {
        fail "flop $instance ($cell) is on no chain of $chain_file"
    }
}

set lengths [lmap chain $chains { llength [dict get $flops $chain] }]
set longest [tcl::mathfunc::max {*}$lengths]
set gated 0
set readers 0
set port_flops {}
foreach chain $chains {
    foreach instance [dict get $flops $chain] {
        if {![dict exists $cells $instance]} {
            fail "flop $instance of chain $chain is not in $netlist"
        }
        set cell [dict get $cells $instance]
        set reference "dut.\\$instance "
        switch -regexp -- $cell {
            {__sdfrtp_\d+$} {
                set data "${reference}.D"
                set released "${reference}.RESET_B"
                set inputs D
            }
            {__sdfstp_\d+$} {
                set data "${reference}.D"
                set released "${reference}.SET_B"
                set inputs D
            }
            {__sdfxtp_\d+$} {
                set data "${reference}.D"
                set released "1'b1"
                set inputs D
            }
            {__sedfxtp_\d+$} {
                set data "(${reference}.DE ? ${reference}.D : ${reference}.Q)"
                set released "1'b1"
                set inputs {D DE}
            }
            default {
                fail "flop $instance of chain $chain is a $cell, which has no capture model here"
            }
        }
        pin $instance Q
        lassign [clock_source [pin $instance CLK]] port gates
        set domain [dict get $domains $instance]
        if {$port ne [dict get $domain_ports $domain]} {
            fail "flop $instance is listed in domain $domain but clocked from $port"
        }
        if {[llength $gates]} {
            incr gated
            set enable [join [lmap gate $gates { string cat "(dut.\\$gate .GATE | dut.\\$gate .SCE)" }] " & "]
        } else {
            set enable "1'b1"
        }
        set memory 0
        foreach input $inputs {
            if {[reads_memory [pin $instance $input]]} {
                set memory 1
            }
        }
        incr readers $memory
        dict incr port_flops $port
        dict lappend model $chain [list $reference $data $enable $released [dict get $domain_numbers $domain] \
            $memory "\"$instance\""]
    }
}

# bench include
proc table {out type name column padding} {
    global chains longest model
    set rows {}
    foreach chain $chains {
        set row [lmap flop [dict get $model $chain] { lindex $flop $column }]
        lappend row {*}[lrepeat [expr {$longest - [llength $row]}] $padding]
        lappend rows "'{[join $row {, }]}"
    }
    puts $out "localparam $type $name \[CHAIN_COUNT\]\[MAX_FLOPS\] = '{\n    [join $rows ",\n    "]};"
}

set out [open $output w]
puts $out "// generated by scripts/scan_capture_taps.tcl from $chain_file and $netlist"
puts $out "localparam int CHAIN_COUNT = [llength $chains];"
puts $out "localparam int MAX_FLOPS = $longest;"
puts $out "localparam int CHAIN_FLOPS \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
table $out int FLOP_DOMAIN 4 -1
table $out bit FLOP_READS_MEMORY 5 0
table $out string FLOP_NAME 6 {""}

# The flops are read by a task when needed. Continuous assignments from their pins, with edge
# counters on the vectors, made the run seven times slower.
puts $out "logic flop_state \[CHAIN_COUNT\]\[MAX_FLOPS\];"
puts $out "logic flop_data \[CHAIN_COUNT\]\[MAX_FLOPS\];"
puts $out "logic flop_enable \[CHAIN_COUNT\]\[MAX_FLOPS\];"
puts $out "logic flop_released \[CHAIN_COUNT\]\[MAX_FLOPS\];"
puts $out "int flop_edges \[CHAIN_COUNT\]\[MAX_FLOPS\];"
puts $out "task automatic read_flops();"
foreach chain $chains {
    set position 0
    foreach flop [dict get $model $chain] {
        lassign $flop reference data enable released
        puts $out "    flop_state\[$chain\]\[$position\] = ${reference}.Q;"
        puts $out "    flop_data\[$chain\]\[$position\] = $data;"
        puts $out "    flop_enable\[$chain\]\[$position\] = $enable;"
        puts $out "    flop_released\[$chain\]\[$position\] = $released;"
        incr position
    }
}
puts $out "endtask"

# clock edges while capturing is set
foreach chain $chains {
    set position 0
    foreach flop [dict get $model $chain] {
        puts $out "always @(posedge [lindex $flop 0].CLK) if (capturing) flop_edges\[$chain\]\[$position\]++;"
        incr position
    }
}

# The kit's SRAM models start empty, so every word is filled before the load. Their report of
# every access is turned off.
foreach {instance words} $memories {
    puts $out "defparam dut.\\$instance .VERBOSE = 0;"
}
puts $out "task automatic fill_memories();"
foreach {instance words} $memories {
    puts $out "    for (int word = 0; word < $words; word++) dut.\\$instance .mem\[word\] = \$urandom;"
}
puts $out "endtask"
close $out

set clocked [join [lmap {port count} $port_flops { string cat "$count on $port" }] {, }]
puts "[llength $chains] chains of [join $lengths {, }] flops ($clocked), $gated behind clock gates,\
    $readers reading [expr {[llength $memories] / 2}] SRAMs through logic"
