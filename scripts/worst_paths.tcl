# the worst setup paths of the routed layout at ss in the functional mode, each summed by arc kind:
# wire delay into cell inputs, cell delay to their outputs, and the logic levels between
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]

# design
read_liberty $::env(CHECK_LIBERTY)
foreach lib [lsort [glob $::env(CHECK_VIEWS)/*.lib]] { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $design
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set report $::env(CHECK_OUT).paths
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pin} -digits 3 > $report

# The kit's cells name their outputs X, Y, Q, Q_N, SUM, COUT and GCLK, and the SRAMs dout.
proc is_output {pin} { regexp {/(X|Y|Q|Q_N|SUM|COUT|GCLK|dout[01]\[\d+\])$} $pin }
proc unit {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(g_finger\[\d+\])} $name -> finger]} { return $finger }
    return [lindex [split $name .] 0]
}

set paths {}
set channel [open $report r]
set state idle
while {[gets $channel line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set path [dict create start $start wire 0.0 cell 0.0 levels 0 end "" slack ""]
        set state header
        continue
    }
    if {$state eq "idle"} continue
    if {[regexp {^Endpoint: (\S+)} $line -> end]} { dict set path end $end; continue }
    if {[regexp {^Path Group: (\S+)} $line -> group]} { dict set path group $group; continue }
    if {$state eq "header" && [regexp {data arrival time} $line]} { set state required; continue }
    if {$state eq "header" && [regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(\S+\)$} $line -> delay time pin]} {
        # the data path starts at the launching register's or SRAM's clock pin
        if {[regexp {/(CLK|clk0|clk1)$} $pin]} {
            dict set path wire 0.0
            dict set path cell 0.0
            dict set path levels 0
            continue
        }
        if {[is_output $pin]} {
            dict set path cell [expr {[dict get $path cell] + $delay}]
            dict incr path levels
        } else {
            dict set path wire [expr {[dict get $path wire] + $delay}]
        }
        continue
    }
    if {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack]} {
        dict set path slack $slack
        lappend paths $path
        set state idle
    }
}
close $channel
if {![llength $paths]} { error "worst_paths: no path in $report" }

set paths [lsort -real -index end [lmap path $paths { list $path [dict get $path slack] }]]
set out [open $::env(CHECK_OUT) w]
puts $out "worst setup paths of $design at ss in func, kit maximum RC ([file tail $::env(CHECK_SPEF)]): slack, levels, wire and cell delay (ns), start and end unit"
foreach item [lrange $paths 0 [expr {$count - 1}]] {
    set path [lindex $item 0]
    puts $out [format "%7.3f %3d %6.3f %6.3f  %-24s %-24s %s -> %s" [dict get $path slack] [dict get $path levels] \
        [dict get $path wire] [dict get $path cell] [unit [dict get $path start]] [unit [dict get $path end]] \
        [dict get $path start] [dict get $path end]]
}
close $out

# clock trees
# The latest sink of each clock, by the late arrival of its rising edge, and the stages on its path.
set out [open $::env(CHECK_OUT) a]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latest ""
    set latest_arrival -1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        if {$arrival > $latest_arrival} { set latest_arrival $arrival; set latest $pin }
    }
    if {$latest eq ""} { error "worst_paths: no timed sink of $name" }
    set clock_report $::env(CHECK_OUT).clock_$name
    report_checks -unconstrained -path_delay max -rise_to $latest -digits 3 -format full > $clock_report
    set channel [open $clock_report r]
    set text [read $channel]
    close $channel
    puts $out ""
    puts $out [format "%s: latest sink %s, rising edge at %.3f ns" $name [get_full_name $latest] $latest_arrival]
    set start ""
    foreach line [split $text \n] {
        if {![regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> delay time pin cell]} continue
        if {$start eq ""} { set start $time }
        if {[is_output $pin] || $pin eq [get_full_name $latest]} {
            puts $out [format "  %7.3f %7.3f  %-36s %s" $delay [expr {$time - $start}] [string map {sky130_fd_sc_hd__ ""} $cell] $pin]
        }
    }
}
close $out
