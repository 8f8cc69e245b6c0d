lassign $argv folder threads budget golden candidate cuts
set liberty [lrange $argv 6 end]

proc read_text {name} {
    set channel [open $name r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {name text} {
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

# Each cut is instance/pin, the instance a glob over the flat names of the SRAM macros. The pin is
# left unconnected, so it is no compare point, and the list of cut pins is returned.
proc cut_pins {text_name cuts} {
    upvar $text_name text
    set cut {}
    set starts [regexp -all -inline -indices {sky130_sram_\w+\s+\\?[^\s(]+\s*\(} $text]
    foreach range [lreverse $starts] {
        lassign $range first last
        set end [string first ");" $text $last]
        set header [string range $text $first $last]
        regexp {sky130_sram_\w+\s+\\?([^\s(]+)} $header -> instance
        set body [string range $text [expr {$last + 1}] $end]
        foreach item $cuts {
            lassign [split $item /] pattern pin
            if {![string match $pattern $instance]} continue
            if {![regsub "\\.$pin\\s*\\(\[^()\]*\\)" $body ".$pin\()" body]} {
                error "$instance has no connection of $pin"
            }
            lappend cut $instance/$pin
        }
        set text [string replace $text [expr {$last + 1}] $end $body]
    }
    return [lsort $cut]
}

# both designs lose the same pins
set golden_text [read_text $golden]
set candidate_text [read_text $candidate]
set golden_cut [cut_pins golden_text $cuts]
set candidate_cut [cut_pins candidate_text $cuts]
if {![llength $golden_cut]} { error "no pin cut in $golden" }
if {$golden_cut ne $candidate_cut} {
    error "the cut pins differ: golden $golden_cut, candidate $candidate_cut"
}
write_text $folder/inputs/golden.v $golden_text
write_text $folder/inputs/candidate.v $candidate_text
file copy -force $golden.boxes $folder/inputs/golden.v.boxes

# x of the reference
set open_values {}
foreach line [split [read_text [file rootname $golden].findings] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { lappend open_values $line }
}

# The release of a synchronized reset is taken to come after the clock edge that releases it
# (race: hold). The gated banks see that edge, because their gates are open in reset, and the
# removal check at their flops holds them cleared through it.
set quoted [lmap file $liberty { format '%s' [file normalize $file] }]
set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['inputs/golden.v', 'inputs/golden.v.boxes'\]"
puts $channel "  - \['inputs/candidate.v', 'inputs/golden.v.boxes'\]"
puts $channel "verilog_design1_top: 'unzha_rake'"
puts $channel "verilog_design2_top: 'unzha_rake'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: [expr {[llength $open_values] ? "dont_care" : "free"}]"
puts $channel "coarse_cells: true"
puts $channel "clock: \['core_clk', 'mod_clk', 'fab_clk', 'scan_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0, test_mode: 0}"
puts $channel "clock_gates: as_enables"
puts $channel "race: hold"
puts $channel "budget_wall_s: $budget"
puts $channel "threads: $threads"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel

foreach pin $golden_cut { puts "cut: $pin" }
foreach line $open_values { puts "open value in the reference: $line" }
