# ---------------------------------------------------------------------------
# trunk.tcl : clk trunk from the port to the banks and the registers
# ---------------------------------------------------------------------------

# The tree builder starts every tree at the port and balances the top's
# registers against the banks' own insertion delay, so run 44 reached
# 1,138 ps at SS: about 200 ps of small wire repeaters from the port to the
# root and about 300 ps of delay buffers ahead of the register tree. The
# banks' clock pins are therefore taken off before the tree is built, and
# after it the trunk is built here from strong buffers in place of the
# repeaters: one at the port and a run to the root at the centre of the
# cross, which drives the tree builder's root buffers, and one branch to
# each side of the die with a buffer at each bank's clock pin, balanced by
# the die's symmetry. The early side then gets delay buffers until the
# top's registers meet the banks' (trunk_balance).

set ::trunk_buffer  BUFx24_ASAP7_75t_SL
set ::branch_buffer BUFx16f_ASAP7_75t_SL
set ::pin_buffer    BUFx12f_ASAP7_75t_SL

# Longest wire that one trunk buffer drives
set ::trunk_reach 110.0

# Before the tree
proc detach_bank_clocks {} {
    set ::bank_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "iwt_bank"} continue
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] eq "NULL"} {
            utl::error FLW 939 "[$inst getName]/clk is not connected"
        }
        $iterm disconnect
        lappend ::bank_clock_pins $iterm
    }
    if {[llength $::bank_clock_pins] != 4} {
        utl::error FLW 941 "[llength $::bank_clock_pins] bank clock pins, not 4"
    }
    utl::info FLW 938 "bank clock pins taken off clk for the tree"
}

proc trunk_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSigType CLOCK
    return $net
}

# A buffer at (x, y) um from input_net, driving a new net of its own name
proc trunk_stage {name master_name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 940 "no master $master_name for the clock trunk"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [trunk_net $name]
    [$inst findITerm Y] connect $output
    return $output
}

# Centre of an instance pin in um
proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

# Buffers every trunk_reach along a straight run from (x0, y0) to (x1, y1),
# the last one at the end; returns the net of the last
proc trunk_run {prefix master x0 y0 x1 y1 input_net} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($length / $::trunk_reach)))}]
    set net $input_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
        set y [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
        set name [expr {$stage == $stages ? $prefix : "${prefix}_$stage"}]
        set net [trunk_stage $name $master $x $y $net]
    }
    return $net
}

# Repeaters that the tree's net repair put below the first net with several
# loads lie on the old way from the port, so once the root at the centre
# drives them they make a detour: in run 50 three of them ran 52 um south
# of the root and back to the register tree's root buffer beside it. Each
# chain of single-load repeaters below the root is taken out.
proc strip_root_repeaters {root_net} {
    set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set removed 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        while {[string match wire* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            set next [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[llength $next] != 1} break
            set next [lindex $next 0]
            $next disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            $next connect $root_net
            set inst [$next getInst]
            incr removed
        }
    }
    utl::info FLW 936 "$removed repeaters taken off below the clock root"
}

proc build_trunk {} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    set port_net [$port getNet]

    # Cross and clock root
    set south_bank [find_instance iwt_bank *u_bank0]
    set north_bank [find_instance iwt_bank *u_bank3]
    set spine_low    [microns [[$south_bank getBBox] yMax]]
    set spine_high   [microns [[$north_bank getBBox] yMin]]
    set channel_low  [microns [[$south_bank getBBox] xMax]]
    set channel_high [microns [[$north_bank getBBox] xMin]]
    set root_x [expr {($channel_low + $channel_high) / 2}]
    set root_y [expr {($spine_low + $spine_high) / 2}]

    # The tree builder's repeaters from the port to its root buffers: a
    # chain of single buffers, ending at the first net with several loads
    set net $port_net
    set chain {}
    while {1} {
        set inputs [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} break
        set inst [[lindex $inputs 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    set root_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $root_loads {
        $iterm disconnect
    }
    foreach inst $chain {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    utl::info FLW 937 "[llength $chain] repeaters taken off the port's net, [llength $root_loads] loads of the tree's root net"

    # Port to root: a buffer at the port, so that the port's own driver sees
    # no wire, and a run to the root
    set box [[lindex [$port getBPins] 0] getBBox]
    set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [expr {[microns [[$block getCoreArea] yMin]] + 1.0}]
    set port_buffer [trunk_stage clk_port $::trunk_buffer $port_x $port_y $port_net]
    set root_net [trunk_run clk_root $::trunk_buffer $port_x $port_y $root_x $root_y $port_buffer]
    foreach iterm $root_loads {
        $iterm connect $root_net
    }
    strip_root_repeaters $root_net

    # One branch for each side, then a buffer beside each bank's clock pin,
    # in the spine just off the bank's port edge
    foreach side {west east} {
        set pins {}
        foreach iterm $::bank_clock_pins {
            lassign [pin_centre $iterm] x y
            if {($side eq "west") == ($x < $root_x)} {
                lappend pins [list $iterm $x $y]
            }
        }
        if {[llength $pins] != 2} {
            utl::error FLW 942 "[llength $pins] bank clock pins on the $side side, not 2"
        }
        set branch_x [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
        set branch_net [trunk_run clk_$side $::branch_buffer $root_x $root_y $branch_x $root_y $root_net]
        foreach entry $pins {
            lassign $entry iterm x y
            set bank [$iterm getInst]
            set offset [expr {$y > $root_y ? -1.5 : 1.5}]
            set pin_net [trunk_stage clk_[$bank getName] $::pin_buffer $x [expr {$y + $offset}] $branch_net]
            $iterm connect $pin_net
            utl::info FLW 943 [format "[$bank getName]/clk from %s at %.1f %.1f um" [$pin_net getName] $x [expr {$y + $offset}]]
        }
    }
    utl::info FLW 944 [format "clock trunk: root at %.1f %.1f um" $root_x $root_y]
}

# ---------------------------------------------------------------------------
# Balance after the tree
# ---------------------------------------------------------------------------

# Insertion delay of the bank from its clock pin to its registers at a
# transition at that pin, the mean of the slow view's shortest and longest
# clock tree paths. The view indexes each by the clock pin's transition
# (a scalar is taken as it stands), and a transition between its points
# or past them is interpolated or extrapolated as a timer reads it.
proc bank_latency {slew} {
    set file [open $::env(BANK_LIB_SLOW)]
    set lines [split [read $file] "\n"]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set start [lsearch -regexp $lines "timing_type\\s*:\\s*$type"]
        set found [expr {$start < 0 ? -1 : [lsearch -regexp -start $start $lines {values\("[-0-9., ]+"\)}]}]
        if {$found < 0 || ![regexp {values\("([-0-9., ]+)"\)} [lindex $lines $found] -> row]} {
            utl::error FLW 945 "no $type in $::env(BANK_LIB_SLOW)"
        }
        set row [regexp -all -inline {[-0-9.]+} $row]
        set index [lsearch -regexp -start $start $lines {index_1\(}]
        if {[llength $row] == 1} {
            lappend values [lindex $row 0]
            continue
        }
        if {$index < 0 || $index > $found || ![regexp {index_1\("([-0-9., ]+)"\)} [lindex $lines $index] -> slews]} {
            utl::error FLW 932 "no transitions for the $type table in $::env(BANK_LIB_SLOW)"
        }
        set slews [regexp -all -inline {[-0-9.]+} $slews]
        if {[llength $slews] != [llength $row]} {
            utl::error FLW 933 "the $type table in $::env(BANK_LIB_SLOW) has [llength $row] values for [llength $slews] transitions"
        }
        set segment 0
        while {$segment < [llength $slews] - 2 && $slew > [lindex $slews [expr {$segment + 1}]]} {
            incr segment
        }
        lassign [lrange $slews $segment [expr {$segment + 1}]] x0 x1
        lassign [lrange $row $segment [expr {$segment + 1}]] y0 y1
        lappend values [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Arrival at the banks' clock pins with the banks' own insertion at the
# mean transition there, and the median arrival at the top's registers
proc trunk_arrivals {} {
    estimate_parasitics -placement
    set pins {}
    set slews {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_u_bank* [$inst getName]]} {
            set pin [get_pins [$inst getName]/Y]
            lappend pins [get_property $pin arrival_max_rise]
            lappend slews [get_property $pin slew_max_rise]
        }
    }
    set slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
    set bank [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [bank_latency $slew]}]
    return [list $bank [median [clock_pin_arrivals clk]]]
}

# Moves every load of one net onto another
proc trunk_move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $to
    }
}

# A chain of count delay buffers at (x, y) um from net, returning its end
proc trunk_delay {prefix count x y net} {
    for {set index 1} {$index <= $count} {incr index} {
        set net [trunk_stage ${prefix}_$index $::delay_buffer $x $y $net]
    }
    return $net
}

set ::delay_buffer BUFx4_ASAP7_75t_SL

# After the trunk: the side whose registers are early gets delay buffers,
# one at a time, until the top's registers' median arrival and the banks'
# registers are nearest
proc trunk_balance {} {
    set block [ord::get_db_block]
    set root_net [$block findNet clk_root]

    lassign [trunk_arrivals] bank registers
    utl::info FLW 946 [format "banks' registers at %.1f ps, top registers' median at %.1f ps" $bank $registers]

    # Branch heads, or the register tree's loads on the root
    set branches {}
    set tree {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match clk_west* [[$iterm getInst] getName]] || [string match clk_east* [[$iterm getInst] getName]]} {
            lappend branches $iterm
        } else {
            lappend tree $iterm
        }
    }
    lassign [[$block findInst clk_root] getLocation] x y
    set x [microns $x]
    set y [microns $y]

    set side [expr {$registers > $bank ? "bank" : "register"}]
    set count 0
    set error [expr {abs($registers - $bank)}]
    while {1} {
        incr count
        if {$registers > $bank} {
            foreach iterm $branches {
                set name [[$iterm getInst] getName]
                $iterm disconnect
                lassign [pin_centre $iterm] bx by
                $iterm connect [trunk_delay clk_delay_$name $count $bx $by $root_net]
            }
        } else {
            foreach iterm $tree {
                $iterm disconnect
            }
            set end [trunk_delay clk_delay_core $count $x $y $root_net]
            foreach iterm $tree {
                $iterm connect $end
            }
        }
        lassign [trunk_arrivals] bank_now registers_now
        set error_now [expr {abs($registers_now - $bank_now)}]
        utl::info FLW 947 [format "  %d delay buffers: banks' registers at %.1f ps, top registers' median at %.1f ps" \
            $count $bank_now $registers_now]

        # Undo this count, and keep the one before if it was nearer
        if {$registers > $bank} {
            foreach iterm $branches {
                set name [[$iterm getInst] getName]
                $iterm disconnect
                $iterm connect $root_net
                trunk_remove_chain clk_delay_$name $count
            }
        } else {
            foreach iterm $tree {
                $iterm disconnect
                $iterm connect $root_net
            }
            trunk_remove_chain clk_delay_core $count
        }
        if {$error_now >= $error} break
        set error $error_now
    }

    # The best count is one less than the count that stopped the search
    incr count -1
    if {$count > 0} {
        if {$registers > $bank} {
            foreach iterm $branches {
                set name [[$iterm getInst] getName]
                $iterm disconnect
                lassign [pin_centre $iterm] bx by
                $iterm connect [trunk_delay clk_delay_$name $count $bx $by $root_net]
            }
        } else {
            foreach iterm $tree {
                $iterm disconnect
            }
            set end [trunk_delay clk_delay_core $count $x $y $root_net]
            foreach iterm $tree {
                $iterm connect $end
            }
        }
    }
    lassign [trunk_arrivals] bank registers
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clk_* $name] && [string match BUF* [[$inst getMaster] getName]]} {
            utl::info FLW 950 [format "  %-24s %7.1f ps" $name [get_property [get_pins $name/Y] arrival_max_rise]]
        }
    }
    utl::info FLW 948 [format "%d delay buffers on the %s side: banks' registers at %.1f ps, top registers' median at %.1f ps" \
        $count $side $bank $registers]
}

proc trunk_remove_chain {prefix count} {
    set block [ord::get_db_block]
    for {set index 1} {$index <= $count} {incr index} {
        set inst [$block findInst ${prefix}_$index]
        set net [$block findNet ${prefix}_$index]
        if {$inst ne "NULL"} {
            odb::dbInst_destroy $inst
        }
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
