source flow/settings.tcl
set_thread_count $threads

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Fill and tap cells have no Liberty view and are written with the zero power that the timer gives
# them. Any other cell without one stops the table.
proc physical_cell {cell} {
    foreach pattern {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__decap_*} {
        if {[string match $pattern $cell]} { return 1 }
    }
    return 0
}

set database [setting POWER_DB ""]
set constraints [setting POWER_SDC constraints/func.sdc]
set activity [setting POWER_ACTIVITY none]
set scope [setting POWER_SCOPE ""]
set parasitics [setting POWER_SPEF ""]
set table [setting POWER_OUT ""]

if {[catch {
    if {$database eq "" || $table eq ""} { error "POWER_DB and POWER_OUT must be given" }
    if {$activity eq "none"} {
        set reader ""
    } elseif {[regexp {\.vcd(\.gz)?$} $activity]} {
        set reader read_vcd
    } elseif {[regexp {\.saif(\.gz)?$} $activity]} {
        set reader read_saif
    } else {
        error "POWER_ACTIVITY is neither none, a VCD nor a SAIF file: $activity"
    }
    if {$reader ne "" && $scope eq ""} { error "POWER_SCOPE must name the design's instance in $activity" }

    # typical corner
    read_liberty [dict get $corner_liberty tt]
    foreach lib $macro_liberty { read_liberty $lib }

    # A database from a newer OpenROAD than this one is refused for its schema revision, and its
    # DEF serves instead.
    switch -- [file extension $database] {
        .odb {
            read_db $database
        }
        .def {
            read_lef $tech_lef
            read_lef $cell_lef
            foreach lef $macro_lefs { read_lef $lef }
            read_def $database
        }
        default { error "POWER_DB is neither a .odb nor a .def: $database" }
    }

    # Without parasitics only the pins load each net, so switching power comes out low.
    if {$parasitics ne ""} {
        read_spef $parasitics
    }
    source $constraints

    if {$reader eq ""} {
        puts "activity: default"
    } else {
        $reader -scope $scope $activity
    }

    # instance table
    set scene [sta::cmd_scene]
    set channel [open $table.part w]
    puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set rows 0
    set origins [dict create]
    foreach instance [sta::network_leaf_instances] {
        set cell [get_property $instance ref_name]
        if {[$instance liberty_cell] eq "NULL" && ![physical_cell $cell]} {
            error "[get_full_name $instance] ($cell) has no Liberty cell"
        }
        # names without escapes, as sign-off's table writes them
        set name [string map {\\ {}} [get_full_name $instance]]
        set power [sta::instance_power $instance $scene]
        if {[llength $power] != 4} { error "instance power of $name is not four figures: $power" }
        puts $channel [join [list $name $cell {*}$power] \t]
        incr rows
        foreach pin [get_pins -quiet -of_objects $instance] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            dict incr origins [lindex [get_property $pin activity] 2]
        }
    }
    close $channel
    if {$rows == 0} { error "no leaf instances in $database" }
    file rename -force $table.part $table

    dict for {origin count} $origins {
        puts "activity origin $origin: $count pins"
    }
    report_power
} message]} {
    puts "POWER INSTANCES FAILED: $message"
    exit 1
}
puts "POWER INSTANCES DONE $rows instances in $table"
