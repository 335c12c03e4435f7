# ---------------------------------------------------------------------------
# divider_clock.tcl : where cfg_clk's gate takes its clock from the clk tree
# ---------------------------------------------------------------------------

# cfg_clk is clk through the divider's clock gate. Left on the clk net, the
# gate is a sink of the clk tree like any register, so cfg_clk's own tree
# comes on top of the whole clk latency, and the tree builder's latency
# balancing, which finds no path to the cfg_clk registers (CTS-0179), put
# 34 delay buffers ahead of the gate (run 15): cfg_clk reached its
# registers 1.3 to 1.6 ns after the clk registers, and the paths from clk
# registers into cfg_clk registers missed hold by up to 871 ps in the flow
# (run 22) and by 397 ps at sign-off (run 15).
#
# The gate's clock pin is therefore taken off before the tree is built, so
# that cfg_clk's tree is built from the gate alone, and hung afterwards on
# the net of the clk tree whose arrival, with the gate and cfg_clk's own
# tree added, brings cfg_clk's registers nearest the median arrival of the
# clk registers.

# The divider's one clock gate
proc divider_gate {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *u_clock_divider* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 980 "expected one clock gate in u_clock_divider, found [llength $found]"
    }
    return [lindex $found 0]
}

proc detach_divider_clock {} {
    set gate [divider_gate]
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 981 "[$gate getName]/CLK is not connected"
    }
    set ::divider_clock_net [$net getName]
    $iterm disconnect
    utl::info FLW 982 "[$gate getName]/CLK taken off [$net getName] for the tree"
}

# Nets of the clk tree, from the clk port through buffers and inverters,
# with the instance and pin that drive each (NULL for the port's own net)
proc clk_tree_nets {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
    set nets [list [list $port_net NULL {}]]
    set queue [list $port_net]
    set seen [dict create [$port_net getName] 1]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend nets [list $next $inst [[$output getMTerm] getName]]
                lappend queue $next
            }
        }
    }
    return $nets
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc clock_pin_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        utl::error FLW 983 "no arrival at any $clock register"
    }
    return $arrivals
}

# Connects the gate to a net and returns the median cfg_clk register
# arrival and the gate's own clock arrival
proc try_divider_tap {gate net} {
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    estimate_parasitics -placement
    set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    return [list [median [clock_pin_arrivals cfg_clk]] $gate_arrival]
}

proc attach_divider_clock {} {
    set block [ord::get_db_block]
    set gate [divider_gate]
    lassign [$gate getLocation] gate_x gate_y

    estimate_parasitics -placement
    set clk_median [median [clock_pin_arrivals clk]]

    # Every net of the tree with its driver's arrival and distance
    set candidates {}
    foreach entry [clk_tree_nets] {
        lassign $entry net driver output
        if {$driver eq "NULL"} {
            set arrival 0.0
            set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set arrival [get_property [get_pins [$driver getName]/$output] arrival_max_rise]
            lassign [$driver getLocation] x y
        }
        set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        lappend candidates [list $net $arrival $distance]
    }

    # The gate and cfg_clk's tree, measured from the tree's root
    set root [lindex $candidates 0 0]
    lassign [try_divider_tap $gate $root] cfg_median gate_arrival
    set below [expr {$cfg_median - $gate_arrival}]
    set target [expr {$clk_median - $below}]
    utl::info FLW 984 [format "clk registers' median arrival %.1f ps, cfg_clk tree below the gate %.1f ps, gate clock due at %.1f ps" \
        $clk_median $below $target]

    # The nets whose arrival, with 0.2 ps a micron of wire to the gate,
    # lies nearest the target are tried in turn
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net arrival distance
        lappend ranked [list [expr {abs($arrival + 0.2 * $distance - $target)}] $net $arrival $distance]
    }
    set best_net NULL
    set best_error inf
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
        lassign $entry - net arrival distance
        lassign [try_divider_tap $gate $net] cfg_median gate_arrival
        set error [expr {abs($cfg_median - $clk_median)}]
        utl::info FLW 985 [format "  %s: driver %.1f ps, %.1f um away, gate clock %.1f ps, cfg_clk median %.1f ps" \
            [$net getName] $arrival $distance $gate_arrival $cfg_median]
        if {$error < $best_error} {
            set best_error $error
            set best_net $net
        }
    }
    try_divider_tap $gate $best_net
    utl::info FLW 986 [format "[$gate getName]/CLK on %s, cfg_clk median %.1f ps from clk's" \
        [$best_net getName] $best_error]
}
