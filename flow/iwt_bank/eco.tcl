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
source [file join [file dirname [info script]] clock_repair.tcl]
source [file join [file dirname [info script]] .. common hold_cells.tcl]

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

# repair_design passes over clock nets, so the tree's buffers are sized (and
# the largest split) on their own first. A resized buffer keeps its net's
# extracted wire. Each buffer takes one step: split_clock_buffer names its
# copy after the buffer, so a buffer cannot be split twice. The target is
# the grade's clock transition (Statement of Work: Kunzite-IWT Long-Life
# Closure, section Grade change) less the ECO's slew margin.
set clock_slew [expr {$::grade::max_clock_transition * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
repair_clock_slew clk $clock_slew {} 1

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
    with_hold_delay_cells {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    }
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
utl::info FLW 950 "[dict size $changed_cells] cells new, moved or resized, wires taken off $rerouted further nets"

global_route -end_incremental {*}$::env(ECO_GLOBAL_ROUTE)

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# The clock tree's guides are then routed again on the clock layers alone
# (flow/common/clock_route.py), and the changed nets are routed in a session
# of their own (flow/iwt_bank/eco_route.tcl)
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_eco_grt.sdc
