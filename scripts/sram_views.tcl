set gate_area 0.06

proc read_file {name} {
    set channel [open $name r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {name text} {
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

lassign $argv out
set sources [lrange $argv 1 end]
file mkdir $out

foreach source $sources {
    set text [read_file $source]
    set target [file join $out [file tail $source]]

    if {[file extension $source] eq ".lib"} {
        # No cell drives the 0.04 ns that the macros ask of addr0, addr1 and wmask0, and repair would
        # stop on it, so the copy drops that limit and the constraints set their own.
        set count [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
        if {$count == 0} { error "$source: no 0.04 ns max_transition, not the Liberty expected" }
    } elseif {[file extension $source] eq ".lef"} {
        # The kit's LEF has no antenna values, so the copy gives each input a gate area that the
        # router can protect.
        set count [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA $gate_area ;" text]
        if {$count == 0} { error "$source: no input pins, not the LEF expected" }
        # The copy names the macro's GDS cell as FOREIGN, so that a GDS merge takes the layout from
        # the GDS and the size and origin from here.
        if {![regexp -line {^\s*FOREIGN } $text]} {
            set count [regsub -line {^MACRO (\S+)\s*$} $text "&\n   FOREIGN \\1 0 0 ;" text]
            if {$count != 1} { error "$source: no MACRO line, not the LEF expected" }
        }
    } else {
        error "$source: neither Liberty nor LEF"
    }
    write_file $target $text
}
