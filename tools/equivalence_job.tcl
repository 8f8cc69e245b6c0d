lassign $argv folder design threads
set liberty [lrange $argv 3 end]

# An x of the reference (findings x, undriven, full_case) is a value that the RTL leaves open, so
# any value passes there. eqcheck then says so on its pass line, and the findings are printed.
set channel [open $folder/inputs/ref.findings r]
set open_values {}
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { lappend open_values $line }
}
close $channel

set quoted [lmap file $liberty { format '%s' [file normalize $file] }]
set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['inputs/ref.v', 'inputs/ref.v.boxes'\]"
puts $channel "  - \['inputs/netlist.v', 'inputs/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$design'"
puts $channel "verilog_design2_top: '$design'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: [expr {[llength $open_values] ? "dont_care" : "free"}]"
puts $channel "coarse_cells: true"
puts $channel "clock: \['core_clk', 'mod_clk', 'fab_clk', 'scan_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['inputs/stages'\]"
puts $channel "budget_wall_s: 1200"
puts $channel "threads: $threads"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel

foreach line $open_values { puts "open value in the reference: $line" }
