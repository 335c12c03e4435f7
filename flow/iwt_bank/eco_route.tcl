# ---------------------------------------------------------------------------
# eco_route.tcl : detailed route of the bank ECO's changed nets
# ---------------------------------------------------------------------------

# ECO_ROUTE_RESUME=1 starts the repair rounds from the database and report
# that the route or its last round saved
set resume [expr {[info exists ::env(ECO_ROUTE_RESUME)] && $::env(ECO_ROUTE_RESUME) == 1}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$resume ? "6_eco_droute.odb" : "6_eco_grt.odb"}] 6_eco_grt.sdc
source [file join [file dirname [info script]] .. common routing.tcl]
source [file join [file dirname [info script]] .. common route_markers.tcl]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Router reports
# ---------------------------------------------------------------------------

# Signal nets whose guides cover a marker box, grown by a margin, on the
# marker's layer or the layers next to it
proc nets_near {boxes margin} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set found [dict create]
    set regions {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 layer
        set level [[$tech findLayer $layer] getRoutingLevel]
        lappend regions [list [::ord::microns_to_dbu [expr {$x0 - $margin}]] [::ord::microns_to_dbu [expr {$y0 - $margin}]] \
                             [::ord::microns_to_dbu [expr {$x1 + $margin}]] [::ord::microns_to_dbu [expr {$y1 + $margin}]] $level]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            set level [[$guide getLayer] getRoutingLevel]
            foreach region $regions {
                lassign $region x0 y0 x1 y1 marker_level
                if {abs($level - $marker_level) > 1} continue
                if {[$rect xMax] < $x0 || [$rect xMin] > $x1 || [$rect yMax] < $y0 || [$rect yMin] > $y1} continue
                dict set found [$net getName] $net
                break
            }
            if {[dict exists $found [$net getName]]} break
        }
    }
    return [dict values $found]
}

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# The router keeps every net that still has its wires and routes the ECO's
# changed nets from their guides, then repairs with its own schedule up to
# the round limit.
proc route {report} {
    detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter $::env(ECO_DETAIL_ROUNDS) -drc_report_iter_step 5 -verbose 1
    return [detailed_route_num_drvs]
}

source [file join [file dirname [info script]] .. common route_restarts.tcl]

proc route_with_restarts {report} {
    return [detailed_route_restarting $::env(ECO_ROUTE_RESTARTS) [list route $report]]
}

# Cells mirrored here are listed for the next ECO pass, whose global route
# must route their nets afresh
set mirrored_list $::env(RESULTS_DIR)/6_eco_mirrored.txt
if {!$resume} {
    close [open $mirrored_list w]
}

proc save_route {report} {
    write_db $::env(RESULTS_DIR)/6_eco_droute.odb
    file copy -force $report $::env(REPORTS_DIR)/6_eco_droute_drc.rpt
}

if {$resume} {
    set report $::env(REPORTS_DIR)/6_eco_droute_drc.rpt
    set violations [llength [route_markers $report]]
    utl::info FLW 971 "ECO route resumed from 6_eco_droute.odb: $violations violations"
} else {
    set report $::env(REPORTS_DIR)/6_eco_drc.rpt
    set violations [route_with_restarts $report]
    utl::info FLW 972 "ECO route: $violations violations"
    save_route $report
}

# Markers that the schedule leaves are cleared by routing their nets again,
# together with every net whose guides come within the margin of a marker,
# a margin that grows with each round. The neighbours give the router room
# where the first try stuck (run 41's repair stopped at 3 markers in one
# spot). A cell that holds a marker is mirrored first, and its nets are
# routed again too: run 61's first round rerouted 256 nets around two
# markers at cells' own pins and ended on the same two.
for {set round 1} {$violations > 0 && $round <= $::env(ECO_FIX_ROUNDS)} {incr round} {
    set markers [route_markers $report]
    lassign [report_markers $report] nets boxes
    set mirrored [mirror_marker_cells $markers]
    set file [open $mirrored_list a]
    foreach inst $mirrored {
        puts $file [$inst getName]
    }
    close $file
    foreach inst $mirrored {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    set nets [concat $nets [nets_near $boxes [expr {$::env(ECO_FIX_MARGIN) * $round}]]]
    set names [dict create]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set names [$net getName] 1
    }
    set report $::env(REPORTS_DIR)/6_eco_fix${round}_drc.rpt
    set violations [route_with_restarts $report]
    utl::info FLW 973 "repair round $round: [llength $mirrored] cells mirrored, wires taken off [dict size $names] nets, $violations violations"
    save_route $report
}

if {$violations > 0} {
    utl::error FLW 974 "$violations router markers remain after $::env(ECO_FIX_ROUNDS) repair rounds (see $report)"
}
if {![design_is_routed -verbose]} {
    utl::error FLW 975 "unrouted nets after the ECO route"
}

# ---------------------------------------------------------------------------
# Fill, supplies and results
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement

global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_grt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
