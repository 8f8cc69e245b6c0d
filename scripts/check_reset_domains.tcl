proc fail {text} {
    puts "RESET DOMAINS ERROR: $text"
    exit 2
}

proc display {name} {
    regsub {\$_[A-Za-z0-9_]*$} $name {} name
    return $name
}

proc plural {count noun} {
    return [expr {$count == 1 ? "$count $noun" : "$count ${noun}s"}]
}

# names grouped by instance prefix, with bit indices folded into ranges, and at most limit groups
proc compact {names {limit 0}} {
    set groups [dict create]
    foreach name [lsort -unique $names] {
        if {![regexp {^(.*)\.([^.]*)$} $name -> prefix leaf]} {
            set prefix ""
            set leaf $name
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $leaf -> stem index]} {
            dict lappend groups $prefix [list $stem $index]
        } else {
            dict lappend groups $prefix [list $leaf ""]
        }
    }
    set parts {}
    foreach prefix [lsort [dict keys $groups]] {
        set stems [dict create]
        foreach item [dict get $groups $prefix] {
            lassign $item stem index
            dict lappend stems $stem $index
        }
        set leaves {}
        foreach stem [lsort [dict keys $stems]] {
            set indices [lsort -integer -unique [lsearch -all -inline -not -exact [dict get $stems $stem] ""]]
            if {[llength $indices] == 0} {
                lappend leaves $stem
                continue
            }
            set ranges {}
            set first [lindex $indices 0]
            set last $first
            foreach index [lrange $indices 1 end] {
                if {$index == $last + 1} {
                    set last $index
                    continue
                }
                lappend ranges [expr {$first == $last ? $first : "$first-$last"}]
                set first $index
                set last $index
            }
            lappend ranges [expr {$first == $last ? $first : "$first-$last"}]
            lappend leaves "$stem\[[join $ranges ,]\]"
        }
        set text [expr {[llength $leaves] == 1 ? [lindex $leaves 0] : "\{[join $leaves {, }]\}"}]
        lappend parts [expr {$prefix eq "" ? $text : "$prefix.$text"}]
    }
    if {$limit > 0 && [llength $parts] > $limit} {
        set parts [concat [lrange $parts 0 [expr {$limit - 1}]] [list "[expr {[llength $parts] - $limit}] more groups"]]
    }
    return [join $parts {, }]
}

proc edge_open {edge follow} {
    return [expr {[lsearch -exact $follow [$edge role]] >= 0 && ![$edge is_disabled_constant]}]
}

# registers whose clock a gate's output reaches
proc gated_registers {gate} {
    global gate_outputs logic pin_kind owner
    set queue $gate_outputs($gate)
    set found {}
    array set seen {}
    while {[llength $queue] > 0} {
        set pin [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach edge [get_timing_edges -from $pin] {
            if {![edge_open $edge $logic]} {
                continue
            }
            set to [$edge to_pin]
            if {[info exists seen($to)]} {
                continue
            }
            set seen($to) 1
            if {[info exists pin_kind($to)]} {
                if {$pin_kind($to) eq "clock"} {
                    lappend found $owner($to)
                }
                continue
            }
            lappend queue $to
        }
    }
    return [lsort -unique $found]
}

# A Tcl error anywhere below is a check that could not run.
if {[catch {
    foreach name {PDK_ROOT RESET_DOMAINS_NETLIST} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    set netlist $::env(RESET_DOMAINS_NETLIST)

    # reads that the design means to make, each a list of pin, source, endpoint and reason
    set allowed {}
    if {[info exists ::env(RESET_DOMAINS_ALLOWED)] && $::env(RESET_DOMAINS_ALLOWED) ne ""} {
        if {![file readable $::env(RESET_DOMAINS_ALLOWED)]} {
            fail "cannot read $::env(RESET_DOMAINS_ALLOWED)"
        }
        set file [open $::env(RESET_DOMAINS_ALLOWED)]
        foreach line [split [read $file] \n] {
            if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
                continue
            }
            if {[catch {llength $line} count] || $count != 4} {
                fail "not a line of pin, source, endpoint and reason: $line"
            }
            lappend allowed $line
        }
        close $file
    }
    set design [expr {[info exists ::env(DESIGN)] && $::env(DESIGN) ne "" ? $::env(DESIGN) : "unzha_rake"}]
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
    set start [clock milliseconds]

    # each clock port and the reset pin of its own domain
    set domains {core_clk core_rst_n mod_clk mod_rst_n fab_clk fab_rst_n}
    set clock_ports [dict keys $domains]
    set reset_ports [dict values $domains]
    set mode_ports {test_mode scan_en}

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
    if {[catch {read_verilog $netlist} message]} {
        fail "cannot read $netlist: $message"
    }
    if {[catch {link_design $design} linked] || !$linked} {
        fail "$design does not link"
    }

    # every leaf cell needs its timing arcs, or a walk stops short at it
    # Tap and fill cells have no signal pins and no Liberty view, and are passed over.
    set unknown {}
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        lappend instances($master) $cell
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

    foreach port [concat $clock_ports $reset_ports $mode_ports] {
        if {[llength [get_ports -quiet $port]] != 1} {
            fail "no port $port"
        }
    }

    # functional mode
    foreach port $clock_ports {
        create_clock -name $port -period 10 [get_ports $port]
    }
    foreach port $mode_ports {
        set_case_analysis 0 [get_ports $port]
    }

    set logic {wire combinational {tristate enable} {tristate disable}}
    set clearing [concat $logic [list {Reg Set/Clr}]]

    # registers and their clock domains
    # A register's domain is the clock that reaches its clock pin through the clock switches, buffers
    # and clock gates, as the timer propagates it with test_mode and scan_en at 0.
    set registers [all_registers -cells]
    foreach cell $registers {
        set register_of($cell) 1
        set register_domains($cell) {}
    }
    foreach port $clock_ports {
        set clocked [all_registers -cells -clock $port]
        foreach cell $clocked {
            lappend register_domains($cell) $port
        }
        if {[llength $clocked] == 0} {
            fail "no register is clocked by $port"
        }
        set domain_count($port) [llength $clocked]
    }
    foreach pin [all_registers -clock_pins] {
        set clock_pin($pin) 1
    }

    # pins of every register
    # An asynchronous clear or set counts where its arc is not disabled by a constant (a tied pin). A
    # scan data pin counts only where its scan enable is not held at 0.
    set async_count 0
    foreach cell $registers {
        set outputs($cell) {}
        set has_async($cell) 0
        set scan_enable ""
        set scan_data ""
        foreach pin [get_pins -of_objects $cell] {
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                lappend outputs($cell) $pin
                continue
            }
            if {$direction ne "input"} {
                continue
            }
            set owner($pin) $cell
            set kind data
            foreach edge [get_timing_edges -from $pin] {
                if {[$edge role] eq "Reg Set/Clr"} {
                    set kind async
                    if {![$edge is_disabled_constant]} {
                        set has_async($cell) 1
                    }
                }
            }
            if {[info exists clock_pin($pin)]} {
                set kind clock
            }
            switch -- [get_property $pin lib_pin_name] {
                SCE { set scan_enable $pin }
                SCD { set scan_data $pin }
            }
            set pin_kind($pin) $kind
        }
        if {$scan_data ne "" && $scan_enable ne "" && [sta::pin_sim_logic_value $scan_enable] eq "0"} {
            set pin_kind($scan_data) idle
        }
        if {$has_async($cell)} {
            incr async_count
            set clocks [join $register_domains($cell) { and }]
            if {[llength $register_domains($cell)] != 1} {
                fail "register [get_full_name $cell] has an asynchronous clear or set and is clocked by\
                    [expr {$clocks eq "" ? "no functional clock" : $clocks}]"
            }
        }
    }

    # clock gates: cells other than registers with a setup check, whose checked clock pin also drives
    # an output through a combinational arc
    set gates {}
    foreach master [lsort [array names instances]] {
        set sample [lindex $instances($master) 0]
        if {[info exists register_of($sample)] || [get_property $sample is_hierarchical]} {
            continue
        }
        set clock_name ""
        foreach pin [get_pins -of_objects $sample] {
            foreach edge [get_timing_edges -to $pin] {
                if {[$edge role] eq "setup"} {
                    set clock_name [get_property [$edge from_pin] lib_pin_name]
                }
            }
        }
        if {$clock_name eq ""} {
            continue
        }
        set output_names {}
        foreach pin [get_pins -of_objects $sample] {
            if {[get_property $pin lib_pin_name] ne $clock_name} {
                continue
            }
            foreach edge [get_timing_edges -from $pin] {
                if {[$edge role] eq "combinational"} {
                    lappend output_names [get_property [$edge to_pin] lib_pin_name]
                }
            }
        }
        if {[llength $output_names] == 0} {
            continue
        }
        foreach cell $instances($master) {
            lappend gates $cell
            set gate_outputs($cell) {}
            foreach pin [get_pins -of_objects $cell] {
                set name [get_property $pin lib_pin_name]
                if {[get_property $pin direction] eq "input"} {
                    set gate_of($pin) $cell
                } elseif {[lsearch -exact $output_names $name] >= 0} {
                    lappend gate_outputs($cell) $pin
                }
            }
        }
    }
    set summary {}
    foreach port $clock_ports {
        lappend summary "$port $domain_count($port)"
    }
    set unclocked 0
    foreach cell $registers {
        if {[llength $register_domains($cell)] == 0} {
            incr unclocked
        }
    }
    lappend summary "no functional clock $unclocked"
    puts "registers: [llength $registers] ([join $summary {, }]), $async_count with an asynchronous clear or set,\
        [llength $gates] clock gates"

    # the asynchronous clear network: every pin from which a clear or set pin is reached
    set queue {}
    foreach pin [array names pin_kind] {
        if {$pin_kind($pin) eq "async"} {
            set cone($pin) 1
            lappend queue $pin
        }
    }
    while {[llength $queue] > 0} {
        set pin [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach edge [get_timing_edges -to $pin] {
            if {![edge_open $edge $clearing]} {
                continue
            }
            set from [$edge from_pin]
            if {![info exists cone($from)]} {
                set cone($from) 1
                lappend queue $from
            }
        }
    }
    puts "clear network: [array size cone] pins"

    # registers each reset pin clears at once
    # The walk passes wires, logic and the clear and set arcs of registers, and never a clock-to-output
    # arc, since a clear driven by a register changes with that register's clock.
    foreach cell $registers {
        set cleared_by($cell) {}
    }
    foreach port $reset_ports {
        set start_pin [get_ports $port]
        array unset seen
        set seen($start_pin) 1
        set queue [list $start_pin]
        set reached 0
        while {[llength $queue] > 0} {
            set pin [lindex $queue end]
            set queue [lreplace $queue end end]
            foreach edge [get_timing_edges -from $pin] {
                if {![edge_open $edge $clearing]} {
                    continue
                }
                set to [$edge to_pin]
                if {[info exists seen($to)] || ![info exists cone($to)]} {
                    continue
                }
                set seen($to) 1
                lappend queue $to
                if {[info exists pin_kind($to)] && $pin_kind($to) eq "async"} {
                    set cell $owner($to)
                    if {[lsearch -exact $cleared_by($cell) $port] < 0} {
                        lappend cleared_by($cell) $port
                        incr reached
                    }
                }
            }
        }
        if {$reached == 0} {
            fail "$port clears no register"
        }
        set summary {}
        foreach clock $clock_ports {
            set cleared 0
            foreach cell $registers {
                if {[lindex $register_domains($cell) 0] eq $clock && [lsearch -exact $cleared_by($cell) $port] >= 0} {
                    incr cleared
                }
            }
            lappend summary "$clock $cleared"
        }
        puts "at once: $port clears $reached registers ([join $summary {, }])"
    }

    # registers cleared at once by another domain's pin
    set sources {}
    foreach cell $registers {
        if {[llength $cleared_by($cell)] == 0} {
            continue
        }
        set domain [lindex $register_domains($cell) 0]
        set foreign {}
        foreach port $cleared_by($cell) {
            if {$port ne [dict get $domains $domain]} {
                lappend foreign $port
            }
        }
        if {[llength $foreign] > 0} {
            set foreign_of($cell) $foreign
            lappend sources $cell
            foreach port $foreign {
                dict lappend foreign_names "$port $domain" [display [get_full_name $cell]]
            }
        }
    }
    foreach key [lsort [dict keys [expr {[info exists foreign_names] ? $foreign_names : {}}]]] {
        lassign $key port domain
        set names [dict get $foreign_names $key]
        puts "foreign: $port clears [plural [llength $names] "$domain register"] at once: [compact $names]"
    }

    # what each source reads into
    # The walk from a source's outputs follows wires and logic only, and ends at a register's input, a
    # clock gate's input or an output port.
    set violations [dict create]
    foreach port $reset_ports {
        set violation_count($port) 0
    }
    foreach source $sources {
        set domain [lindex $register_domains($source) 0]
        set source_name [display [get_full_name $source]]
        array unset seen
        set queue $outputs($source)
        while {[llength $queue] > 0} {
            set pin [lindex $queue end]
            set queue [lreplace $queue end end]
            foreach edge [get_timing_edges -from $pin] {
                if {![edge_open $edge $logic]} {
                    continue
                }
                set to [$edge to_pin]
                if {[info exists seen($to)]} {
                    continue
                }
                set seen($to) 1

                # output port
                # The scan outputs carry the last flop of each chain, which the tester reads only
                # in shift, so the functional mode does not judge them.
                if {[$to is_top_level_port] && [string match scan_out* [get_full_name $to]]} {
                    continue
                }
                if {[$to is_top_level_port]} {
                    foreach port $foreign_of($source) {
                        dict set violations [list $port $source_name "port [get_full_name $to]"] \
                            [list port "output port"]
                    }
                    continue
                }

                # register in the same domain with a clear or set
                if {[info exists pin_kind($to)]} {
                    set target $owner($to)
                    if {$pin_kind($to) in {data clock} && $has_async($target)
                            && [lindex $register_domains($target) 0] eq $domain} {
                        foreach port $foreign_of($source) {
                            if {[lsearch -exact $cleared_by($target) $port] < 0} {
                                dict set violations [list $port $source_name [display [get_full_name $target]]] \
                                    [list register "cleared at once by [join [lsort $cleared_by($target)] { and }] only"]
                            }
                        }
                    }
                    continue
                }

                # clock gate: the registers behind it in the same domain with a clear or set
                if {[info exists gate_of($to)]} {
                    set gate $gate_of($to)
                    if {![info exists gated($gate)]} {
                        set gated($gate) [gated_registers $gate]
                    }
                    foreach port $foreign_of($source) {
                        set missed {}
                        foreach target $gated($gate) {
                            if {$has_async($target) && [lindex $register_domains($target) 0] eq $domain
                                    && [lsearch -exact $cleared_by($target) $port] < 0} {
                                lappend missed [display [get_full_name $target]]
                            }
                        }
                        if {[llength $missed] > 0} {
                            dict set violations [list $port $source_name "gate [get_full_name $gate]"] \
                                [list gate "clock gate of [plural [llength $missed] register] not cleared by $port:\
                                    [compact $missed 3]"]
                        }
                    }
                    continue
                }

                lappend queue $to
            }
        }
    }

    # reads that the design means to make; an entry that matches nothing is an error
    set stale {}
    foreach entry $allowed {
        lassign $entry port source_name target reason
        set key [list $port $source_name $target]
        if {![dict exists $violations $key]} {
            puts "stale: allowed read $port $source_name $target is not in the netlist"
            lappend stale "$port $source_name $target"
            continue
        }
        set violations [dict remove $violations $key]
        puts "allowed: $port clears $source_name at once, read by $target: $reason"
    }

    # report, grouped by pin, source prefix and endpoint prefix
    set groups [dict create]
    foreach key [dict keys $violations] {
        lassign $key port source_name target
        lassign [dict get $violations $key] kind text
        incr violation_count($port)
        set source_prefix [expr {[regexp {^(.*)\.[^.]*$} $source_name -> prefix] ? $prefix : ""}]
        if {$kind eq "register"} {
            set target_prefix [expr {[regexp {^(.*)\.[^.]*$} $target -> prefix] ? $prefix : ""}]
            set group [list $port $source_prefix $kind $target_prefix $text]
        } else {
            set group [list $port $source_prefix $kind $target $text]
        }
        dict lappend groups $group [list $source_name $target]
        dict lappend sources_of $port $source_name
        dict lappend targets_of $port $target
    }
    foreach group [lsort [dict keys $groups]] {
        lassign $group port source_prefix kind target_prefix text
        set pairs [dict get $groups $group]
        set from {}
        set to {}
        foreach pair $pairs {
            lappend from [lindex $pair 0]
            lappend to [lindex $pair 1]
        }
        set from [lsort -unique $from]
        set to [lsort -unique $to]
        if {$kind eq "register"} {
            set reader "[compact $to] ([plural [llength $to] register] $text)"
        } else {
            set reader "[lindex $to 0] ($text)"
        }
        puts "violation: $port clears [compact $from] at once ([plural [llength $from] register]), read by\
            $reader: [plural [llength $pairs] pair]"
    }
    set summary {}
    set total 0
    foreach port $reset_ports {
        if {$violation_count($port) > 0} {
            set from [llength [lsort -unique [dict get $sources_of $port]]]
            set to [llength [lsort -unique [dict get $targets_of $port]]]
            puts "summary: $port [plural $violation_count($port) violation], [plural $from source] cleared at once,\
                [plural $to endpoint]"
        } else {
            puts "summary: $port 0 violations"
        }
        lappend summary "$port $violation_count($port)"
        incr total $violation_count($port)
    }
    puts "run time: [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"

    if {$total > 0} {
        puts "RESET DOMAINS FAIL: [plural $total violation] ([join $summary {, }]): registers cleared at once by another\
            domain's reset pin are read by registers of their own domain that the pin does not clear, by clock\
            gates of such registers or by output ports"
        exit 1
    }
    if {[llength $stale] > 0} {
        fail "allowed read [lindex $stale 0] is not in the netlist (stale entries: [llength $stale])"
    }
    puts "RESET DOMAINS PASS: [plural [llength $sources] register] cleared at once by another domain's reset pin are read\
        only by registers cleared with them, registers without a clear, other domains or nothing"
    exit 0
} message]} {
    fail "stopped: $message"
}
