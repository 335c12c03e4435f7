# ---------------------------------------------------------------------------
# eco.tcl : bank repair and reroute on the routed database
# ---------------------------------------------------------------------------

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

# Sign-off's own extraction of the routed bank, one file per corner
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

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

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Hold is repaired only where the setup and slew repair broke it, and then
# to the flow's margin
report_worst_slack -min -digits 2
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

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
# stayed where they were with the same master
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [instance_state $inst]} {
        dict set changed_cells $name 1
    }
}

set rerouted 0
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
utl::info FLW 950 "[dict size $changed_cells] cells new, moved or resized, wires removed from $rerouted nets"

global_route -end_incremental {*}$::env(ECO_GLOBAL_ROUTE)

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(ECO_DETAIL_ROUNDS) -verbose 1

# ---------------------------------------------------------------------------
# Fill, supplies and results
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement

global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
