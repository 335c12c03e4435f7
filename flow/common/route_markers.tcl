# ---------------------------------------------------------------------------
# route_markers.tcl : the markers of a detailed router report
# ---------------------------------------------------------------------------

# Markers of a router report, each as its signal nets and its box
# {x0 y0 x1 y1 layer} in um. A net is looked up with the report's escapes
# and then without them. A report that cannot be read, or a marker without
# its box, stops the run.
proc route_markers {report} {
    set block [ord::get_db_block]
    if {![file readable $report]} {
        utl::error FLW 969 "router report $report cannot be read"
    }
    set markers {}
    set nets {}
    set open 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^violation type:} $line]} {
            if {$open} {
                utl::error FLW 968 "a marker of $report has no box"
            }
            set nets {}
            set open 1
        } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {![regexp {^net:(.+)$} $source -> name]} continue
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL"} {
                    utl::error FLW 970 "net $name of $report is not in the database"
                }
                if {[$net getSigType] ni {POWER GROUND}} {
                    lappend nets $net
                }
            }
        } elseif {[regexp {bbox = \( *(\S+), *(\S+) *\) - \( *(\S+), *(\S+) *\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $nets [list $x0 $y0 $x1 $y1 $layer]]
            set open 0
        }
    }
    close $file
    if {$open} {
        utl::error FLW 968 "a marker of $report has no box"
    }
    return $markers
}

# Signal nets and marker boxes of a router report
proc report_markers {report} {
    set nets [dict create]
    set boxes {}
    foreach marker [route_markers $report] {
        lassign $marker marker_nets box
        foreach net $marker_nets {
            dict set nets [$net getName] $net
        }
        lappend boxes $box
    }
    return [list [dict values $nets] $boxes]
}

# Cells that hold a marker: the box lies inside the cell, and one of the
# marker's nets has a pin on it. Rerouting their nets keeps the pins' access
# points, so each is mirrored where it stands, which gives its pins other
# ones. Returns the mirrored cells.
proc mirror_marker_cells {markers} {
    set flip {R0 MY MY R0 MX R180 R180 MX}
    set mirrored [dict create]
    foreach marker $markers {
        lassign $marker nets box
        lassign [lmap value [lrange $box 0 3] {ord::microns_to_dbu $value}] x0 y0 x1 y1
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $mirrored [$inst getName]] || [[$inst getMaster] isBlock]} continue
                if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $flip [$inst getOrient]]} continue
                set bounds [$inst getBBox]
                if {$x0 < [$bounds xMin] || $x1 > [$bounds xMax] || $y0 < [$bounds yMin] || $y1 > [$bounds yMax]} continue
                lassign [$inst getLocation] x y
                $inst setOrient [dict get $flip [$inst getOrient]]
                $inst setLocation $x $y
                dict set mirrored [$inst getName] $inst
            }
        }
    }
    return [dict values $mirrored]
}
