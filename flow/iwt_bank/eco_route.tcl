# ---------------------------------------------------------------------------
# eco_route.tcl : detailed route of the bank ECO's changed nets
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc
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

set report $::env(REPORTS_DIR)/6_eco_drc.rpt
set violations [route_with_restarts $report]
utl::info FLW 972 "ECO route: $violations violations"
write_db $::env(RESULTS_DIR)/6_eco_droute.odb

# Markers that the schedule leaves are cleared by routing their nets again,
# together with every net whose guides come within the margin of a marker,
# a margin that grows with each round. The neighbours give the router room
# where the first try stuck: run 41's repair stopped at 3 markers in one
# spot, and run 59's first round, which rerouted only the markers' own
# nets, ended on the same 7 markers. The database is written after the
# route and after each round.
for {set round 1} {$violations > 0 && $round <= $::env(ECO_FIX_ROUNDS)} {incr round} {
    lassign [report_markers $report] nets boxes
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
    utl::info FLW 973 "repair round $round: wires taken off [dict size $names] nets, $violations violations"
    write_db $::env(RESULTS_DIR)/6_eco_droute.odb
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
