# A stage of a derivative: runs one of the release's stage scripts, named by DERIVATIVE_STAGE (see
# flow/derivative_run.sh), and reads the derivative's settings, named by DERIVATIVE_SETTINGS, right after the
# shared settings wherever a script reads flow/settings.tcl. Where the derivative's settings give a
# script's name in the dictionary derivative_after, its body runs right after that script. The
# release's scripts and settings stay as they are, so its stage records and layout do not change.
if {![info exists ::env(DERIVATIVE_STAGE)] || ![file exists $::env(DERIVATIVE_STAGE)]} {
    error "derivative: DERIVATIVE_STAGE names no file"
}
if {![info exists ::env(DERIVATIVE_SETTINGS)] || ![file exists $::env(DERIVATIVE_SETTINGS)]} {
    error "derivative: DERIVATIVE_SETTINGS names no file"
}
set derivative_stage $::env(DERIVATIVE_STAGE)
set derivative_settings_read 0
set derivative_after {}
rename source release_source
proc source {args} {
    set result [uplevel 1 [list release_source {*}$args]]
    if {[lindex $args end] eq "flow/settings.tcl"} {
        uplevel #0 [list release_source $::env(DERIVATIVE_SETTINGS)]
        incr ::derivative_settings_read
    }
    set script [lindex $args end]
    if {[dict exists $::derivative_after $script]} {
        uplevel #0 [dict get $::derivative_after $script]
        dict set ::derivative_after_done $script 1
    }
    return $result
}
release_source $derivative_stage
if {!$derivative_settings_read} { error "derivative: $derivative_stage never read flow/settings.tcl" }
