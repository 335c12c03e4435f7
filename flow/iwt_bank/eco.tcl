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

# The incremental route keeps the stage's allowance for congestion
# (ECO_GLOBAL_ROUTE) from its start, since global_route takes that flag anew
# at each call. Without it, each update of the repaired nets' routes that
# finds overflow rips up every net across an overflowed cell, then
# legalises the whole block, and stops the stage with GRT-0232 where
# overflow remains, on guides whose detailed route had no violation. The
# stage's detailed route judges the result.
global_route -start_incremental {*}[lsearch -all -inline -exact $::env(ECO_GLOBAL_ROUTE) -allow_congestion]

# The check also loads the database's guides as global routes, which the
# estimates of changed nets are built on
if {![grt::have_routes]} {
    utl::error FLW 955 "no global routes in $::env(ECO_SOURCE)"
}

# Cells that the source's route mirrored
# A cell mirrored in the route's repair rounds keeps its nets' old guides,
# which can miss its moved pins, and the repair then stops on such a net
# (RSZ-0074 in run 63, on a net of a cell that run 61 mirrored). Those nets
# keep their wires and are left out of the repair.
set kept_nets {}
if {[info exists ::env(ECO_MIRRORED)] && $::env(ECO_MIRRORED) ne ""} {
    set file [open $::env(ECO_MIRRORED)]
    foreach name [split [string trim [read $file]] \n] {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 962 "mirrored cell $name of $::env(ECO_MIRRORED) is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend kept_nets [$net getName]
            }
        }
    }
    close $file
}
if {[llength $kept_nets]} {
    set_dont_touch [get_nets $kept_nets]
}
utl::info FLW 961 "nets of cells that the source's route mirrored, left out of the repair: [llength $kept_nets]"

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

# Clock port root
# The tree's slew repair splits the port buffer, and each copy loads the
# port, whose driving cell then gave 139 ps at SS in run 57. One buffer
# ahead of the copies leaves the port a single load.
set port_net [[$block findBTerm clk] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] > 1} {
    set sum_x 0
    set sum_y 0
    foreach iterm $port_loads {
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $port_loads]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_CLOCK_ROOT_CELL)] clkbuf_port_root]
    $root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clknet_port_root]
    $root_net setSigType CLOCK
    foreach iterm $port_loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    utl::info FLW 956 "clock port root buffer ahead of $count port buffers"
}

# Lone clock sinks
# A split copy stays where its buffer stood, so a copy that took a single
# distant sink drives the whole distance alone (60 ps at a lockup latch in
# run 57). Such a buffer is moved halfway to its sink.
set moved 0
foreach inst [clock_tree_buffers clk] {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [$input getFirstOutput] eq "NULL"} continue
    lassign [[lindex $loads 0] getAvgXY] - load_x load_y
    lassign [[$input getFirstOutput] getAvgXY] - driver_x driver_y
    lassign [[$inst findITerm A] getAvgXY] - x y
    if {abs($load_x - $x) + abs($load_y - $y) < [ord::microns_to_dbu $::env(ECO_LONE_SINK_DISTANCE)]} continue
    $inst setLocation [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]
    incr moved
}
utl::info FLW 957 "clock buffers moved toward a lone sink: $moved"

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

# Distant output ports
# repair_design passed over the nets of output ports in run 57 (scan_out[2]
# at 156 ps, 123 um from its driver), so each output port farther from its
# driver than the segment length gets buffers spaced evenly on the way.
set segment [ord::microns_to_dbu $::env(ECO_PORT_SEGMENT)]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getAvgXY] - driver_x driver_y
    set steps [expr {int(ceil(double(abs($port_x - $driver_x) + abs($port_y - $driver_y)) / $segment))}]
    # Each buffer goes between the port and its present driver, so the one
    # nearest the driver comes first
    for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
        set name [string map {[ _ ] {}} [$bterm getName]]_eco_$step
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER_CELL)] $name]
        $buffer setLocation [expr {$port_x + ($driver_x - $port_x) * $step / $steps}] \
            [expr {$port_y + ($driver_y - $port_y) * $step / $steps}]
        $buffer setPlacementStatus PLACED
        set segment_net [odb::dbNet_create $block ${name}_net]
        set present [$net getFirstOutput]
        $present disconnect
        $present connect $segment_net
        [$buffer findITerm A] connect $segment_net
        [$buffer findITerm Y] connect $net
        incr port_buffers
    }
}
utl::info FLW 958 "buffers on distant output ports: $port_buffers"

# Buffer removal merges nets that the incremental global route of a database
# read from disk does not hold, which stops the repair with GRT-0013
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose

# Hold is repaired only where either corner reads less than the flow's margin
report_worst_slack -min -digits 2
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    with_hold_delay_cells {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    }
}

report_worst_slack -max -digits 2
report_tns -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -violators -digits 2 > $::env(REPORTS_DIR)/eco_repaired_drv.rpt
if {[llength $kept_nets]} {
    unset_dont_touch [get_nets $kept_nets]
}

# ---------------------------------------------------------------------------
# Markers that the route stage left
# ---------------------------------------------------------------------------

# The route stage's schedule can end on markers at a cell's own pins (run
# 57: an end-of-line pair between pins B and C of one OA211x2 on M2), which
# rerouting their nets did not clear in run 59. Such a cell is mirrored,
# counts as changed, and has its nets routed again, as have the nets of
# every marker.
source [file join [file dirname [info script]] .. common route_markers.tcl]
set markers [route_markers $::env(ECO_ROUTE_MARKERS)]
set mirrored [mirror_marker_cells $markers]
set marker_nets [dict create]
foreach marker $markers {
    foreach net [lindex $marker 0] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set marker_nets [$net getName] 1
    }
}
utl::info FLW 960 "route stage's markers: [llength $mirrored] cells mirrored, wires taken off [dict size $marker_nets] nets"

# ---------------------------------------------------------------------------
# Legalisation of new and resized cells
# ---------------------------------------------------------------------------

# Every cell that kept its master is locked, so that the placer moves only
# the new and resized cells and the routing of the rest stays valid
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
    if {[dict get $placed_before $name] ne [instance_state $inst]} continue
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

# Clock nets above the leaf
# Their guides are replaced on the clock layers after this stage, but a net
# that kept its wires kept them where the route had put them, below those
# layers on five nets in run 57. Such a net is routed again when its wire
# under the clock layers is longer than its pins' via stacks allow, as the
# clock-layer check counts it. Rerouting all 205 of them in run 59 left 12
# markers among their non-default rules.
proc wire_below {wire lowest} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    $paths begin $wire
    set below 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {[$shape isVia] || [[$segment cget -layer] getRoutingLevel] >= $lowest} continue
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            set below [expr {$below + max($dx, $dy) - min($dx, $dy)}]
        }
    }
    return [expr {$below / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set lowest [[[ord::get_db_tech] findLayer [lindex $::grade::clock_layers_iwt_bank 0]] getRoutingLevel]
set tree_nets 0
foreach inst [clock_tree_buffers clk] {
    set net [[$inst findITerm A] getNet]
    if {[$net getWire] eq "NULL"} continue
    set allowed [expr {$::env(ECO_CLOCK_ACCESS) * ([llength [$net getITerms]] + [llength [$net getBTerms]])}]
    if {[wire_below [$net getWire] $lowest] > $allowed} {
        odb::dbWire_destroy [$net getWire]
        incr tree_nets
    }
}
utl::info FLW 959 "wires taken off $tree_nets clock nets above the leaf that lie below their layers"

global_route -end_incremental {*}$::env(ECO_GLOBAL_ROUTE)

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# The clock tree's guides are then routed again on the clock layers alone
# (flow/common/clock_route.py), and the changed nets are routed in a session
# of their own (flow/iwt_bank/eco_route.tcl)
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_eco_grt.sdc
