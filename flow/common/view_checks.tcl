# ---------------------------------------------------------------------------
# view_checks.tcl : derated check arcs of a timing view
# ---------------------------------------------------------------------------

# write_timing_model folds the block's own clock insertion into each setup
# and hold arc, and a reader's single check derate on the whole arc then
# takes that insertion late where the grade takes the capture clock early.
# The check arcs are therefore written in a session of their own, with the
# clock ideal and each clock sink given its insertion as a latency, scaled
# so that the reader's check derates give the grade's figures:
#
#   setup  read_late * (data + setup) - clock_early * insertion_min
#   hold   hold + clock_late * insertion_max - data_early * data
#
# The reader derates setup arcs by read_late and hold arcs by 1.0, as every
# cell, so the setup latency is insertion * clock_early / read_late and the
# hold latency insertion * clock_late. The early data derate is put into
# the early delays by SDF, because write_timing_model sets derates aside.

# The check times are looked up at each sink's own clock slew, set on the
# pin, and still came out up to 0.34 ps apart from flat timing in the
# project's case of the derates. Each latency carries a guard of 1 ps.
namespace eval view_checks {
    variable guard 1.0
}

# Largest setup constraint of each named cell in the Liberty files, in ps
proc view_checks::cell_setups {files cells} {
    set found [dict create]
    foreach file $files {
        set text [exec {*}[expr {[string match *.gz $file] ? "zcat" : "cat"}] $file]
        set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
        foreach cell $cells {
            if {[dict exists $found $cell]} continue
            if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text span]} continue
            set body [string range $text [lindex $span 1] end]
            if {[regexp -indices {\n\s*cell\s*\(} $body next]} {
                set body [string range $body 0 [lindex $next 0]]
            }
            set worst 0.0
            foreach chunk [lrange [split [string map {setup_rising \x01 setup_falling \x01} $body] \x01] 1 end] {
                set chunk [lindex [split [string map {timing_type \x02} $chunk] \x02] 0]
                foreach {- list} [regexp -all -inline {values\s*\(([^)]*)\)} $chunk] {
                    foreach value [regexp -all -inline {[-0-9.eE+]+} $list] {
                        set worst [expr {max($worst, $value * $scale)}]
                    }
                }
            }
            dict set found $cell $worst
        }
    }
    foreach cell $cells {
        if {![dict exists $found $cell]} {
            error "view checks: no Liberty cell $cell among the view's libraries"
        }
    }
    return $found
}

# Clock edges of a sink's setup and hold checks, or both edges where the
# sink has none
proc view_checks::check_edges {vertex} {
    set edges {}
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
        set edge [$iterator next]
        if {[$edge role] ni {setup hold}} continue
        foreach arc [$edge timing_arcs] {
            set from [$arc from_edge_name]
            if {$from ni $edges} {
                lappend edges $from
            }
        }
    }
    $iterator finish
    return [expr {[llength $edges] ? $edges : {rise fall}}]
}

# Earliest (min) or latest (max) clock latency at a pin over its check edges,
# each less the time of the source edge that it comes from. A view of a
# block without its tree is written with the clock ideal, and its sinks then
# take the ideal latency.
proc view_checks::latency {pin bound} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach edge [view_checks::check_edges $vertex] {
        set paths [$vertex path_iterator $edge $bound]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop\w*|ideal)\)} [$path tag] -> clock mark]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
            if {$found eq "" || ($bound eq "min" ? $latency < $found : $latency > $found)} {
                set found $latency
            }
        }
        $paths finish
    }
    if {$found eq ""} {
        error "view checks: no clock arrival at [get_full_name $pin]"
    }
    return $found
}

# Clock sinks of the propagated, underated session: every clock pin of a
# cell that is neither a buffer nor an inverter, with its earliest and
# latest arrival and its slews
proc view_checks::clock_sinks {} {
    sta::find_timing 1
    set sinks {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
        set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
        if {$cell eq "" || [get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
        set early [view_checks::latency $pin min]
        set late [view_checks::latency $pin max]
        set slews {}
        foreach edge {rise fall} {
            foreach bound {min max} {
                lappend slews [get_property $pin slew_${bound}_$edge]
            }
        }
        lappend sinks [list $pin [get_property $cell name] $early $late $slews]
    }
    return $sinks
}

# Check view from the session's present annotation. sdf holds the delays
# of the view's delay arcs, and read_late is the reader's late check derate
# at this corner. A sink cell whose setup the grade scales by more (the kit's
# cells by cell_late, the SRAM views by macro_late) gives up the difference
# on its largest setup, taken from libs.
proc view_checks::write {sinks sdf read_late cell_late macro_late libs name path} {
    set early $::grade::ocv_early
    set clock_late $::grade::aged_late

    exec python3 flow/common/early_sdf.py $sdf [file rootname $sdf]_early.sdf --factor $early
    read_sdf [file rootname $sdf]_early.sdf

    set scaled [dict create]
    foreach sink $sinks {
        set cell [lindex $sink 1]
        set late [expr {$cell in $::grade::typical_views ? $macro_late : [string match iwt_* $cell] ? $read_late : $cell_late}]
        if {$late > $read_late} {
            dict set scaled $cell $late
        }
    }
    set setups [view_checks::cell_setups $libs [dict keys $scaled]]

    unset_propagated_clock [all_clocks]
    foreach sink $sinks {
        lassign $sink pin cell insertion_min insertion_max slews
        set setup_latency [expr {$insertion_min * $early / $read_late}]
        if {[dict exists $scaled $cell]} {
            set setup_latency [expr {$setup_latency - ([dict get $scaled $cell] - $read_late) * [dict get $setups $cell] / $read_late}]
        }
        set_clock_latency -min [expr {$setup_latency - $view_checks::guard}] $pin
        set_clock_latency -max [expr {$insertion_max * $clock_late + $view_checks::guard}] $pin
        foreach edge {rise fall} bounds {{0 1} {2 3}} {
            foreach bound {min max} index $bounds {
                set slew [lindex $slews $index]
                if {[string is double -strict $slew]} {
                    set_assigned_transition -$edge -$bound $slew $pin
                }
            }
        }
    }
    puts [format "view checks: check view %s: %d clock sinks, setup latency x%.4f, hold latency x%.4f" \
        $name [llength $sinks] [expr {$::grade::ocv_early / $read_late}] $clock_late]
    write_timing_model -library_name $name $path
}

# Delay arcs as write_timing_model gives them, check arcs from the proc
# above, merged into path. age, if given, is a command that takes the
# session's SDF, reads an aged copy back and returns that copy's path.
proc view_checks::write_view {name path work read_late cell_late macro_late libs {age {}}} {
    file mkdir $work
    set_clock_latency -source 0 [all_clocks]
    set sinks [view_checks::clock_sinks]
    set sdf $work/$name.sdf
    write_sdf -digits 6 -no_timestamp $sdf
    if {$age ne ""} {
        set sdf [{*}$age $sdf]
    }
    write_timing_model -library_name $name $work/${name}_delays.lib
    view_checks::write $sinks $sdf $read_late $cell_late $macro_late $libs $name $work/${name}_checks.lib
    puts [exec python3 flow/common/view_checks.py $work/${name}_delays.lib $work/${name}_checks.lib $path]
}

# Reader's late check derates at a corner in func_aged: the kit's cells,
# the SRAM views, and the reader of a view whose delays carry the aging
proc view_checks::derates {role aged_view} {
    set cell_late [expr {$role eq "fast" ? $::grade::ocv_late : $::grade::aged_late}]
    set macro_late [expr {$role eq "fast" ? $::grade::typical_view_late : $::grade::typical_view_aged_late}]
    set read_late [expr {$aged_view ? $::grade::ocv_late : $cell_late}]
    return [list $read_late $cell_late $macro_late]
}
