set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "unzha_rake"}]
set out $::env(HANDOFF_DIR)

read_db $out/$design.odb

# same content as the DEF beside it
set block [ord::get_db_block]
set counts [list instances [llength [$block getInsts]] nets [llength [$block getNets]] \
    pins [llength [$block getBTerms]] special [llength [lmap net [$block getNets] { if {[$net isSpecial]} { set net } else continue }]]]
set channel [open $out/logs/check_def_counts.txt r]
set expected [string trim [read $channel]]
close $channel
set summary "$out/$design.odb: design [$block getName], [join $counts]"
if {[$block getName] eq $design && $counts eq $expected} {
    puts "ODB READBACK PASS $summary"
} else {
    puts "error the DEF read back with $expected"
    puts "ODB READBACK FAIL $summary"
}
