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

# Every arc is written at each pair of a transition at the clock pins and one
# at the other inputs, in ps, and the view's arcs are indexed by them: check
# arcs by both, delay arcs by the transition at their own input. The grade
# allows 50 ps on clock nets and 80 ps on data nets; the last points reach
# past them, so that a reader beyond the limits interpolates.
namespace eval view_checks {
    variable clock_slews {0 10 20 40 50 80}
    variable data_slews {0 10 20 40 80 160}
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
# above, merged into path, at one clock-pin and one data-pin transition.
# sinks are clock_sinks at this clock-pin transition. delays_lib, if given,
# is a view whose delay arcs this point takes in place of its own. age, if
# given, is a command that takes the session's SDF, reads an aged copy back
# and returns that copy's path. A view whose delays are early takes its
# delay arcs from the early delays alone: it serves the reading of hold at
# an output, where flat timing takes each cell's early delay at its
# smaller input capacitance.
proc view_checks::write_point {name path work read_late cell_late macro_late libs age delays sinks {delays_lib {}}} {
    set sdf $work/$name.sdf
    write_sdf -digits 6 -no_timestamp $sdf
    if {$age ne ""} {
        set sdf [{*}$age $sdf]
    }
    if {$delays_lib eq ""} {
        if {$delays eq "early"} {
            set early [file rootname $sdf]_min.sdf
            puts [exec python3 flow/common/early_sdf.py $sdf $early --min-as-max]
            read_sdf $early
        }
        set delays_lib $work/${name}_delays.lib
        write_timing_model -library_name $name $delays_lib
    }
    view_checks::write $sinks $sdf $read_late $cell_late $macro_late $libs $name $work/${name}_checks.lib
    puts [exec python3 flow/common/view_checks.py $delays_lib $work/${name}_checks.lib $path]
    foreach sink $sinks {
        unset_clock_latency [lindex $sink 0]
    }
}

# The view at every pair of transitions, merged into path. delays is late
# or early, as write_point takes it.
proc view_checks::write_view {name path work read_late cell_late macro_late libs {age {}} {delays late}} {
    variable clock_slews
    variable data_slews
    file mkdir $work
    set_clock_latency -source 0 [all_clocks]
    set propagated [get_property [lindex [all_clocks] 0] is_propagated]
    # Clock pins are the input ports that a clock is defined on
    set clock_names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_names [get_full_name $source]
        }
    }
    set clock_ports {}
    set data_ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_names} {
            lappend clock_ports $port
        } else {
            lappend data_ports $port
        }
    }
    if {![llength $clock_ports]} {
        error "view checks: no clock is defined on an input of [get_name [current_design]]"
    }
    set points {}
    foreach clock_slew $clock_slews {
        foreach data_slew $data_slews {
            # Each point starts from the SDC as read: no annotated delay or
            # slew, no sink latency, the clock as it was
            sta::remove_delay_slew_annotations
            # An ideal clock reaches its sinks with the clock pin's transition
            if {$propagated} {
                set_propagated_clock [all_clocks]
            } else {
                set_clock_transition $clock_slew [all_clocks]
            }
            set_input_transition $clock_slew $clock_ports
            if {[llength $data_ports]} {
                set_input_transition $data_slew $data_ports
            }
            # The clock's sinks follow the clock pin alone, and a delay arc
            # the transition at its own input: each is written on the first
            # data-pin transition or the first clock-pin transition, and
            # the points between take the delay arcs of their clock pin's
            set first [lindex $data_slews 0]
            if {$data_slew == $first} {
                set sinks [view_checks::clock_sinks]
            }
            set delays_lib {}
            if {$clock_slew != [lindex $clock_slews 0] && $data_slew != $first} {
                set delays_lib $work/c${clock_slew}_d${first}/${name}_delays.lib
            }
            set point $work/c${clock_slew}_d${data_slew}
            file mkdir $point
            view_checks::write_point $name $point/$name.lib $point $read_late $cell_late $macro_late $libs $age \
                $delays $sinks $delays_lib
            lappend points $clock_slew $data_slew $point/$name.lib
        }
    }
    # Between its points a delay arc interpolates, and the insertion of a
    # tree is not linear in the clock pin's transition: late delays carry
    # the guard above, early ones less it
    set guard [expr {$delays eq "early" ? -$view_checks::guard : $view_checks::guard}]
    puts [exec python3 flow/common/view_grid.py --delay-guard $guard $path {*}$points]
}

# Reader's late check derates at a corner in func_aged: the kit's cells,
# the SRAM views, and the reader of a view whose delays carry the aging
proc view_checks::derates {role aged_view} {
    set cell_late [expr {$role eq "fast" ? $::grade::ocv_late : $::grade::aged_late}]
    set macro_late [expr {$role eq "fast" ? $::grade::typical_view_late : $::grade::typical_view_aged_late}]
    set read_late [expr {$aged_view ? $::grade::ocv_late : $cell_late}]
    return [list $read_late $cell_late $macro_late]
}

# Delays of a view at a corner: early at the fast corner, where hold is read
# at the block's outputs, late at the others, where setup is
proc view_checks::delay_side {role} {
    return [expr {$role eq "fast" ? "early" : "late"}]
}
