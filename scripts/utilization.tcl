set lefs [lassign $argv report floorplan_def routed_def target tolerance]
set problems {}

# cell sizes and classes
set sizes {}
set blocks {}
set site_heights {}
foreach lef $lefs {
    set channel [open $lef r]
    set macro ""
    set site ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*SITE\s+(\S+)\s*$} $line -> site]} continue
        if {$site ne "" && [regexp {^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)} $line -> height]} {
            dict set site_heights $site $height
            set site ""
            continue
        }
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro eq ""} continue
        if {[regexp {^\s*CLASS\s+BLOCK} $line]} { dict set blocks $macro 1 }
        if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
        }
        if {[regexp "^\\s*END\\s+$macro\\s*\$" $line]} { set macro "" }
    }
    close $channel
}

# Only the rows and components are read. The core is the bounding box of the rows, which the
# floorplan cuts around the macros.
proc read_def {def} {
    global sizes blocks site_heights problems
    set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
    set counts [dict create cells 0 taps 0 fill 0 macros 0]
    set box {}
    set dbu 0
    set in_components 0
    set channel [open $def r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
        if {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line \
                -> site x y columns rows step_x step_y]} {
            if {![dict exists $site_heights $site]} {
                lappend problems "$def: site $site has no size"
                continue
            }
            set height [expr {round([dict get $site_heights $site] * $dbu)}]
            lappend box [list $x $y [expr {$x + $columns * $step_x}] [expr {$y + $rows * $height}]]
            continue
        }
        if {[regexp {^COMPONENTS (\d+)} $line -> declared]} {
            set in_components 1
            set found 0
            continue
        }
        if {!$in_components} continue
        if {[regexp {^END COMPONENTS} $line]} break
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} continue
        incr found
        if {![dict exists $sizes $master]} {
            lappend problems "$def: no LEF size for $master ($name)"
            continue
        }
        if {[dict exists $blocks $master]} {
            set kind macros
        } elseif {[string match *__tapvpwrvgnd_* $master]} {
            set kind taps
        } elseif {[regexp {__(fill|decap)_} $master]} {
            set kind fill
        } else {
            set kind cells
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $sizes $master]}]
    }
    close $channel
    if {!$dbu || ![llength $box] || !$in_components} {
        lappend problems "$def: units, rows or components missing"
        return {}
    }
    if {$found != $declared} { lappend problems "$def: $found of $declared components read" }
    set left [tcl::mathfunc::min {*}[lmap row $box { lindex $row 0 }]]
    set bottom [tcl::mathfunc::min {*}[lmap row $box { lindex $row 1 }]]
    set right [tcl::mathfunc::max {*}[lmap row $box { lindex $row 2 }]]
    set top [tcl::mathfunc::max {*}[lmap row $box { lindex $row 3 }]]
    set core [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
    return [list core $core areas $areas counts $counts \
        box [lmap value [list $left $bottom $right $top] { expr {double($value) / $dbu} }]]
}

set floorplan [read_def $floorplan_def]
set routed [read_def $routed_def]

set out [open $report w]
puts $out "Utilization of the core"
puts $out "floorplan $floorplan_def"
puts $out "routed    $routed_def"
puts $out ""
puts $out [format "%-10s %12s %12s %12s %12s %12s %9s %9s" stage core cells taps fill macros "no taps" "all"]
foreach {stage design} [list floorplan $floorplan routed $routed] {
    if {![llength $design]} {
        puts $out [format "%-10s not read" $stage]
        continue
    }
    set areas [dict get $design areas]
    set core [dict get $design core]
    set without_taps [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core}]
    set with_taps [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core}]
    dict set utilization $stage [list $without_taps $with_taps]
    puts $out [format "%-10s %12.1f %12.1f %12.1f %12.1f %12.1f %8.2f%% %8.2f%%" $stage $core \
        [dict get $areas cells] [dict get $areas taps] [dict get $areas fill] [dict get $areas macros] $without_taps $with_taps]
}
puts $out "\nAreas are in um2. 'all' counts cells, taps and macros over the core, and 'no taps' leaves the"
puts $out "taps out. Fill and decap cells count in neither. The core spans [join [dict get $floorplan box] { }] um."

# verdict
# The floorplan sizes the core from the synthesized cells and macros, before the taps are placed.
if {[dict exists $utilization floorplan]} {
    set figure [lindex [dict get $utilization floorplan] 0]
    puts $out [format "\nfloorplan utilization %.2f %% against %s %% +/- %s" $figure $target $tolerance]
    if {abs($figure - $target) > $tolerance} {
        lappend problems [format "floorplan utilization %.2f %% is off %s %% by more than %s points" $figure $target $tolerance]
    }
}
foreach problem $problems { puts $out "FAIL $problem" }
puts $out [expr {[llength $problems] ? "UTILIZATION FAIL" : "UTILIZATION PASS"}]
close $out

set channel [open $report r]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $problems] ? 1 : 0}]
