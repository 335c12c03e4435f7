# ---------------------------------------------------------------------------
# eco.tcl : bank repair and reroute on the routed database
# ---------------------------------------------------------------------------

source $::env(PLATFORM_TCL)

# ---------------------------------------------------------------------------
# Libraries, layout and parasitics
# ---------------------------------------------------------------------------

# Both corners are loaded so that the hold check sees the fast corner. The
# SDC takes the slow corner's derates, which give the fast corner the same
# hold figures as its own.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]

# The flow's own extraction of the routed bank serves both corners
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The port budgets follow the built tree, as at sign-off
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] .. common routing.tcl]

report_worst_slack -max -digits 2
report_tns -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -violators -digits 2 > $::env(REPORTS_DIR)/eco_before_drv.rpt

# ---------------------------------------------------------------------------
# Layout before repair
# ---------------------------------------------------------------------------

remove_fillers

proc instance_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [instance_state $inst]
}

set routed_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set routed_before [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

global_route -start_incremental

# The check also loads the database's guides as global routes, which the
# estimates of changed nets are built on
if {![grt::have_routes]} {
    utl::error FLW 955 "no global routes in $::env(ECO_SOURCE)"
}

# Nets keep their extracted parasitics until a repair changes them, and a
# changed net is then estimated from its global route
est::set_parasitics_src detailed_routing

# The scan enable is held low in func_aged, and repair_design passes over a
# held net. It is released for the slew repair, because sign-off checks the
# slew of the scan enable tree in every mode.
unset_case_analysis [get_ports scan_en]

# A second pass repairs the nets whose first buffering was judged on a
# shorter wire than the global route then gave them
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

set_case_analysis 0 [get_ports scan_en]

# Buffer removal merges nets that the incremental global route of a database
# read from disk does not hold, which stops the repair with GRT-0013
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose

# Hold is repaired only where either corner reads less than the flow's margin
report_worst_slack -min -digits 2
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

report_worst_slack -max -digits 2
report_tns -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -violators -digits 2 > $::env(REPORTS_DIR)/eco_repaired_drv.rpt

# ---------------------------------------------------------------------------
# Legalisation of new and resized cells
# ---------------------------------------------------------------------------

# Every cell that kept its master is locked, so that the placer moves only
# the new and resized cells and the routing of the rest stays valid
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
    if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

detailed_placement

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Reroute of changed nets
# ---------------------------------------------------------------------------

# A net keeps its wires only if its pins are the same pins on cells that
# stayed where they were with the same master. The incremental global route
# has already taken the wires off the nets that the repair touched, so this
# finds only the nets that it missed.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [instance_state $inst]} {
        dict set changed_cells $name 1
    }
}

# In the full mode every signal net loses its wires, and the detailed
# router routes the whole bank again from the new guides, as in the flow
set rerouted 0
if {$::env(ECO_ROUTE_MODE) eq "full"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    set routed_before [dict create]
} elseif {$::env(ECO_ROUTE_MODE) ne "incremental"} {
    utl::error FLW 957 "ECO_ROUTE_MODE is $::env(ECO_ROUTE_MODE), not full or incremental"
}
dict for {name pins} $routed_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set changed [expr {[net_pins $net] ne $pins}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 950 "[dict size $changed_cells] cells new, moved or resized, wires taken off $rerouted further nets"

global_route -end_incremental {*}$::env(ECO_GLOBAL_ROUTE)

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The router is stepped one round at a time, so that it stops once a round
# leaves no fewer violations than the round before. Its initial round keeps
# every net that still has wires, routes the others and collects the
# violations left in the layout. The new nets then short onto the kept
# wires in many places (25,000 violations), which the search-and-repair
# rounds alone cleared by a quarter in an hour. The two rounds after the
# initial one therefore reroute every net of each window, as the router's
# own schedule does after a first route, and the search-and-repair rounds
# follow with its costs, raised every seven rounds.
proc route_rounds {rounds} {
    set schedule {{7 -2 3 8 32 8 0.95 1 1} {7 -5 3 8 32 8 0.95 1 1}}
    for {set round 0} {[llength $schedule] < $rounds} {incr round} {
        set stage [expr {min($round / 7, 2)}]
        lappend schedule [list 7 [expr {-($round % 7)}] 8 [expr {8 << $stage}] 32 [expr {8 * ($stage + 2)}] 0.95 0 0]
    }

    detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
    drt::step_dr 7 0 3 8 0 8 0.95 3 1
    set violations [detailed_route_num_drvs]
    utl::info FLW 951 "new nets routed, $violations violations"

    set round 0
    foreach step $schedule {
        drt::step_dr {*}$step
        set remaining [detailed_route_num_drvs]
        utl::info FLW 952 "round [incr round], $remaining violations"
        if {$remaining == 0 || $remaining >= $violations} {
            set violations $remaining
            break
        }
        set violations $remaining
    }
    drt::step_end
    return $violations
}

# The full mode routes with the flow's own schedule and round limit
proc route_full {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter $::env(ECO_DETAIL_ROUNDS) -drc_report_iter_step 5 -verbose 1
    return [detailed_route_num_drvs]
}

# The initial round can stop with DRT-1231 on a pin of a net that kept its
# wires (a pin without an access point inside its routing window). That net
# then loses its wires as well, and the route starts again.
for {set restart 0} {$::env(ECO_ROUTE_MODE) eq "full"} {incr restart} {
    set result [route_full]
    break
}
for {set restart 0} {$::env(ECO_ROUTE_MODE) eq "incremental"} {incr restart} {
    utl::teeStringBegin
    set failed [catch {route_rounds $::env(ECO_DETAIL_ROUNDS)} result]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$restart >= $::env(ECO_ROUTE_RESTARTS) || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]
        || [set iterm [$block findITerm $pin_name]] eq "NULL"} {
        error $result
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 953 "[$net getName] rerouted whole after DRT-1231 on $pin_name"
}
utl::info FLW 954 "detailed route ended with $result violations"

if {![design_is_routed -verbose]} {
    utl::error FLW 956 "unrouted nets after the detailed route"
}

# ---------------------------------------------------------------------------
# Fill, supplies and results
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement

global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
