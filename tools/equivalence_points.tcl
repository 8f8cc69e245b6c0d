package require json
lassign $argv report_file status

proc unreadable {text} {
    puts "FAIL $text"
    exit 2
}

proc field {data args} {
    if {![dict exists $data {*}$args]} { unreadable "$::report_file has no [join $args .]" }
    dict get $data {*}$args
}

if {[catch {
    set channel [open $report_file r]
    set report [json::json2dict [read $channel]]
    close $channel
} message]} { unreadable "$report_file not read: $message" }

# compare points of the reference
# The reference is read as word cells (coarse_cells), so it counts far fewer points than the netlist.
set golden {}
set candidate {}
set one_sided 0
foreach design [field $report designs] {
    set points_of_design [field $design compare_points]
    incr one_sided [field $points_of_design one_sided]
    switch -- [field $design role] {
        golden { set golden $points_of_design }
        candidate { set candidate $points_of_design }
    }
}
if {![llength $golden] || ![llength $candidate]} { unreadable "$report_file lacks a design" }
set points [field $golden collected]
set skipped [tcl::mathop::+ {*}[dict values [field $golden skipped]]]
set comparable [field $report comparison compare_points_comparable]
set compared [field $report comparison compare_points_compared]

# proof
# A point counts as proven only where eqcheck ended in a pass whose certificate its own checker
# accepted. It has no verdict that rests on simulation, so a point it cannot prove stays open.
set verdict [field $report verdict]
set exit_code [field $report exit_code]
set certified [string match "the Lean checker accepted the certificate*" [field $report claim]]
set passed [expr {$verdict eq "EQUIVALENT" && $exit_code == 0 && $status == 0 && [field $report end] eq "pass"
    && [field $report comparison sat_result] eq "UNSAT" && [field $report comparison differences_found] == 0}]
set proven [expr {$passed && $certified ? $compared : 0}]
set undecided [expr {$points - $proven}]
set left [expr {[field $golden open] + [field $golden agreed_open] + [field $golden broken] + $skipped + $one_sided}]
set complete [expr {$passed && $points > 0 && $undecided == 0 && $left == 0}]
if {$exit_code != $status} { unreadable "$report_file gives exit $exit_code, the run ended with $status" }

if {$complete} {
    puts "equivalent, every compare point proven"
} elseif {$passed} {
    puts "NOT PROVEN: eqcheck passed with exit 0, but $undecided of $points compare points are not proven\
        and $left are open, broken, skipped or one-sided"
} else {
    puts "FAIL: eqcheck verdict $verdict, exit $exit_code"
}
puts [format "compare points %d: outputs %d, register inputs %d, other %d, against %d of the netlist" $points \
    [field $golden top_outputs] [field $golden sequential_inputs] [field $golden other] [field $candidate collected]]
puts "proven $proven, undecided $undecided, on simulation [expr {$passed && $certified ? 0 : "not known"}]"
puts [format "compared %d of %d comparable, open %d, agreed open %d, broken %d, one-sided %d, skipped %d, differences %d" \
    $compared $comparable [field $golden open] [field $golden agreed_open] [field $golden broken] $one_sided $skipped \
    [field $report comparison differences_found]]
puts [format "eqcheck exit %d, %s, certificate %s, %.1f s" $exit_code $verdict \
    [expr {$certified ? "checked" : "not checked"}] [field $report resources wall_s]]
exit [expr {$complete ? 0 : 1}]
