# ---------------------------------------------------------------------------
# clock_tree.tcl : a block's own clock tree at one corner
# ---------------------------------------------------------------------------

# LIBS, ODB, SPEF, SDC, CLOCK_PORT and the SIGNOFF_ variables come from the
# environment. Without a SPEF, wires are estimated from the database's
# global routes if GLOBAL_ROUTE is set, and otherwise from the placement,
# the tree's on the lower clock layer as in the flow's tree stage.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set design [current_design]
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted"
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) ne ""} {
    source [file join [file dirname [info script]] .. flow common routing.tcl]
    if {![grt::have_routes]} {
        error "clock_tree: no global routes in $::env(ODB)"
    }
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    set_wire_rc -clock -layer [lindex [set ::grade::clock_layers_$design] 0]
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ---------------------------------------------------------------------------
# Tree pins
# ---------------------------------------------------------------------------

# Every pin on a net of the tree, from the clock port through buffers,
# inverters and clock gates down to the clock pins they drive
set tree_pins {}
# The port's net carries its name
set queue [get_nets $::env(CLOCK_PORT)]
set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend tree_pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|INV|CKINV|CKBUF|ICG)} $master]} continue
        if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set driven [get_nets -quiet -of_objects $output]
            if {[llength $driven] && $driven ne "NULL"} {
                lappend queue $driven
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

proc worst {pins property compare} {
    set best ""
    set best_pin ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value eq "" || $value eq "INF"} continue
        if {$best eq "" || ($compare eq "max" && $value > $best) || ($compare eq "min" && $value < $best)} {
            set best $value
            set best_pin [get_full_name $pin]
        }
    }
    return [list $best $best_pin]
}

proc count_over {pins property limit} {
    set count 0
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF" && $value > $limit} {
            incr count
        }
    }
    return $count
}

set sinks [all_registers -clock_pins]
lassign [worst $sinks arrival_max_rise min] earliest earliest_pin
lassign [worst $sinks arrival_max_rise max] latest latest_pin
lassign [worst $sinks slew_max max] sink_slew sink_slew_pin
lassign [worst $tree_pins slew_max max] tree_slew tree_slew_pin

puts "tree: $design, mode $::env(SIGNOFF_MODE), corner role $::env(SIGNOFF_ROLE), $parasitics"
puts [format "tree: %d clock pins, latency %.1f to %.1f ps, spread %.1f ps (%s to %s)" \
    [llength $sinks] $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
puts [format "tree: clock pin slew at most %.1f ps (%s), %d pins over %g ps" \
    $sink_slew $sink_slew_pin [count_over $sinks slew_max $::grade::max_clock_transition] $::grade::max_clock_transition]
puts [format "tree: %d tree pins, slew at most %.1f ps (%s), %d pins over %g ps" \
    [llength $tree_pins] $tree_slew $tree_slew_pin [count_over $tree_pins slew_max $::grade::max_clock_transition] \
    $::grade::max_clock_transition]

# Clock path to the latest clock pin
report_clock_latency -digits 1
report_checks -from [get_pins $latest_pin] -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -group_path_count 1
