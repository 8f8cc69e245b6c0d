source flow/settings.tcl
set_thread_count $threads

# tool hook
# Options that one tool alone takes are set by a hook that its make include names. Without a hook
# the plain forms below serve.
set tree_options {}
proc extract_for_timing {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} { source $::env(FLOW_HOOK) }

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
# Stages from the clock tree on time hold at three corners. The SRAMs have a typical view only, which
# stands in at every corner.
if {[info exists multi_corner] && $multi_corner} {
    define_corners {*}[dict keys $corner_liberty]
    dict for {corner liberty} $corner_liberty {
        read_liberty -corner $corner $liberty
        foreach lib $macro_liberty { read_liberty -corner $corner $lib }
    }
} else {
    read_liberty $cell_liberty
    foreach lib $macro_liberty { read_liberty $lib }
}
set_dont_use $dont_use
