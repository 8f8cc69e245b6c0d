lassign $argv out corners modes
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]

# Warnings that a readback may print without failing. Tap cells have no Liberty cell and hold no
# logic, so the timer makes each a black box.
set allowed {
    {module sky130_fd_sc_hd__tapvpwrvgnd_1 not found\. Creating black box}
}

# A readback passes only on exit 0, its own pass line for the file and no other warning.
proc readback {log kind file} {
    global out allowed
    set path $out/logs/check_$log.log
    if {![file exists $path]} { return [list fail "no readback log $path"] }
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set status ""
    set verdict ""
    set warnings {}
    foreach line $lines {
        regexp {^exit (\d+)$} $line -> status
        if {[regexp "^$kind READBACK (PASS|FAIL) (\\S+): (.*)$" $line -> result subject text]} {
            set verdict [list [string tolower $result] $text $subject]
        }
        if {[regexp {^(Warning|\[WARNING|Error|\[ERROR)} $line]} {
            set known 0
            foreach pattern $allowed { if {[regexp $pattern $line]} { set known 1 } }
            if {!$known} { lappend warnings $line }
        }
    }
    if {$status eq ""} { return [list fail "readback did not finish, see $path"] }
    if {$status != 0} { return [list fail "readback exit $status, see $path"] }
    if {$verdict eq ""} { return [list fail "no $kind verdict in $path"] }
    if {[llength $warnings]} { return [list fail "[llength $warnings] warnings in $path, such as [lindex $warnings 0]"] }
    return $verdict
}

# several sessions read one file: all must pass
proc combine {results} {
    set slacks {}
    set chains {}
    foreach result $results {
        lassign $result verdict text session
        if {$verdict ne "pass"} { return $result }
        if {![regexp {setup (\S+), hold (\S+) ns.*, (\d+) chained cells} $text -> setup hold chained]} {
            return [list fail "result not parsed: $text"]
        }
        lappend slacks "$session $setup/$hold"
        lappend chains $chained
    }
    return [list pass "[lindex $chains 0] chained scan cells, worst setup/hold in ns: [join $slacks {, }]"]
}

set rows {}
dict set rows $design.gds [list "KLayout" [readback gds GDS $design.gds]]
dict set rows $design.lef [list "OpenROAD" [readback layout LEF $design.lef]]
dict set rows $design.def [list "OpenROAD" [readback layout DEF $design.def]]
dict set rows $design.odb [list "OpenROAD" [readback database ODB $design.odb]]

# Liberty views, with the pins of the abstract and the outputs slower at each corner than at the next
# one in the list, which runs from slow to fast. A view written with a slower corner also loaded
# breaks that order.
set abstract_pins ""
regexp {^(\d+) pins} [lindex [dict get $rows $design.lef] 1 1] -> abstract_pins
set previous ""
foreach corner $corners {
    set result [readback liberty_$corner LIBERTY ${design}_$corner.lib]
    if {[lindex $result 0] eq "pass"} {
        if {![regexp {^(\d+) pins.*latest (\S+) earliest (\S+) ns} [lindex $result 1] -> pins latest earliest]} {
            set result [list fail "result not parsed: [lindex $result 1]"]
        } elseif {$pins ne $abstract_pins} {
            set result [list fail "$pins pins, the abstract has [expr {$abstract_pins eq {} ? {none read} : $abstract_pins}]"]
        } elseif {$previous ne "" && !($latest < [lindex $previous 1] && $earliest < [lindex $previous 2])} {
            set result [list fail "outputs no faster than at [lindex $previous 0]: [lindex $result 1]"]
        }
        set previous [list $corner $latest $earliest]
    } else {
        set previous ""
    }
    dict set rows ${design}_$corner.lib [list "OpenSTA" $result]
}

# netlist, parasitics and constraints, read together in one session for each corner and mode
set sessions {}
foreach corner $corners {
    foreach mode $modes {
        dict set sessions $corner $mode [readback timing_${corner}_$mode TIMING $design.v]
    }
}
set everywhere [combine [concat {*}[dict values [dict map {corner byMode} $sessions { dict values $byMode }]]]]
dict set rows $design.v [list "OpenSTA" $everywhere]
dict set rows scan_chains.txt [list "OpenSTA" $everywhere]
foreach corner $corners {
    dict set rows ${design}_$corner.spef [list "OpenSTA" [combine [dict values [dict get $sessions $corner]]]]
}
foreach mode $modes {
    dict set rows ${design}_$mode.sdc [list "OpenSTA" [combine [lmap corner $corners { dict get $sessions $corner $mode }]]]
}

# the hold report is a result, not a view
set report $out/hold_report.txt
if {[file exists $report] && ![catch {exec grep -q {^HOLD REPORT PASS} $report}]} {
    dict set rows hold_report.txt [list "-" [list report "hold at every corner in both modes, HOLD REPORT PASS, not a view"]]
} else {
    dict set rows hold_report.txt [list "-" [list fail "missing or without HOLD REPORT PASS"]]
}

# every file present is listed, and every file listed is present
foreach path [glob -nocomplain -directory $out -type f *] {
    set name [file tail $path]
    if {$name ne "MANIFEST.txt" && ![dict exists $rows $name]} {
        dict set rows $name [list "-" [list fail "no readback for this file"]]
    }
}

set failed 0
set channel [open $out/MANIFEST.txt w]
puts $channel "Hand-off views of $design in $out, written by scripts/handoff_manifest.tcl after make handoff-check"
puts $channel "Each view was read back by the tool named, whose log is logs/check_*.log.\n"
puts $channel [format "%-32s %12s  %-7s %-9s %s" file bytes verdict tool "readback"]
foreach name [lsort [dict keys $rows]] {
    lassign [dict get $rows $name] tool result
    lassign $result verdict text
    set path $out/$name
    if {![file exists $path]} {
        set verdict fail
        set text "file missing"
        set size -
    } else {
        set size [file size $path]
    }
    if {$verdict ni {pass report}} {
        incr failed
        puts "FAIL $name: $text"
    }
    puts $channel [format "%-32s %12s  %-7s %-9s %s" $name $size $verdict $tool $text]
}
set count [dict size $rows]
if {$failed} {
    puts $channel "\nHANDOFF CHECK FAIL $failed of $count files"
} else {
    puts $channel "\nHANDOFF CHECK PASS $count files"
}
close $channel
exit [expr {$failed ? 1 : 0}]
