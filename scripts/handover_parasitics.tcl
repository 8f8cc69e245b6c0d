set corner $::env(EXTRACT_CORNER)
set spef $::env(EXTRACT_SPEF)
source flow/settings.tcl

# rules of the corner
# The slow and fast corners take the rules of the ECO stage. The typical corner takes the nominal
# file of the same set, as the hand-off views do.
if {![regsub {\.max\.calibre$} $rc_rules_slow .nom.calibre rc_rules_typical]} {
    error "no nominal rules beside $rc_rules_slow"
}
set corner_rules [dict create ss $rc_rules_slow tt $rc_rules_typical ff $rc_rules_fast]
set process [string range $corner 0 1]
if {![dict exists $corner_rules $process]} { error "no RC rules for corner $corner" }
set rules [dict get $corner_rules $process]
if {![file readable $rules]} { error "RC rules $rules not found" }

# layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef [lsort [glob $::env(EXTRACT_VIEWS)/*.lef]] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# extraction
# The rules file is recorded beside the SPEF, from which the reports name it.
extract_parasitics -ext_model_file $rules
write_spef $spef
set record [open [file rootname $spef].rules w]
puts $record $rules
close $record
puts "EXTRACT DONE $corner $rules [file size $spef] bytes"
