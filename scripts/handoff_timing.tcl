set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
set out $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set failures 0
proc fault {text} {
    incr ::failures
    puts "error $text"
}

# hand-off netlist, parasitics and constraints at one corner
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(CHECK_VIEWS)/*.lib]] { read_liberty $lib }
read_verilog $out/$design.v
link_design $design
read_sdc $out/${design}_$mode.sdc
if {[namespace exists ::clock_arrival]} { fault "the constraints need the sign-off helpers" }
read_spef $out/${design}_$corner.spef
report_checks -path_delay min_max -digits 4

# parasitics
# Drivers without parasitics may only be ties, outputs that drive nothing and SRAM outputs, which
# the timer leaves unannotated although the SPEF holds their nets.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing [dict create tie 0 open 0 macro 0]
set parsed 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set parsed 1
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        if {$partial > 0} { fault "$partial drivers partly without parasitics" }
        continue
    }
    if {[regexp {^\s*$} $line]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        fault "annotation line not parsed: $line"
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fault "unannotated driver not found: $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
        dict incr missing macro
    } elseif {[get_property $pin lib_pin_name] in {HI LO}} {
        dict incr missing tie
    } elseif {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} {
        dict incr missing open
    } else {
        fault "no parasitics for the net of $name"
    }
}
if {!$parsed} { fault "parasitic annotation not parsed" }

# scan
# Every flop of the stitched chains is a scan flop in the netlist, and every lockup latch is there.
set chained 0
set channel [open $::env(CHECK_CHAINS) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^\d+ \d+ (flop|lockup) (\S+) } $line -> kind name]} {
        fault "chain line not parsed: $line"
        continue
    }
    set instance [sta::find_instance [string map {\\ {}} $name]]
    if {$instance eq "NULL" || $instance eq ""} {
        fault "$kind $name of the chains is not in the netlist"
        continue
    }
    set master [get_property $instance ref_name]
    if {($kind eq "flop" && ![string match sky130_fd_sc_hd__s*df* $master])
            || ($kind eq "lockup" && ![string match sky130_fd_sc_hd__dlxtn_* $master])} {
        fault "$kind $name is a $master"
        continue
    }
    incr chained
}
close $channel
foreach name {scan_en scan_clk test_mode scan_in[*] scan_out[*]} {
    if {[get_ports -quiet $name] eq ""} { fault "no port $name" }
}

# worst slack of each path group against the session that resolved the constraints
set channel [open $out/logs/${mode}_slacks.txt r]
set expected {}
while {[gets $channel line] >= 0} {
    lassign $line scene side pin slack
    if {$scene eq $corner} { dict lappend expected $side $slack }
}
close $channel
set tolerance 0.002
set deviation 0.0
foreach side {max min} {
    set found [lsort -real [lmap end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        expr {[$end slack] * 1e9}
    }]]
    set reference [lsort -real [expr {[dict exists $expected $side] ? [dict get $expected $side] : {}}]]
    if {[llength $found] != [llength $reference] || ![llength $found]} {
        fault "$side: [llength $found] path groups, [llength $reference] when resolved"
        continue
    }
    foreach slack $found target $reference {
        set deviation [expr {max($deviation, abs($slack - $target))}]
    }
    puts [format "%s worst %.4f ns, resolved %.4f ns" $side [lindex $found 0] [lindex $reference 0]]
}
if {$deviation > $tolerance} { fault [format "slack differs by up to %.4f ns from the resolving session" $deviation] }

set summary [format "%s/%s: setup %.4f, hold %.4f ns, groups within %.4f ns of the resolving session, %d chained cells, unannotated ties %d, open outputs %d, SRAM outputs %d" \
    $corner $mode [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $deviation \
    $chained [dict get $missing tie] [dict get $missing open] [dict get $missing macro]]
if {$failures} {
    puts "TIMING READBACK FAIL $summary"
} else {
    puts "TIMING READBACK PASS $summary"
}
