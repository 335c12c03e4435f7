# ---------------------------------------------------------------------------
# tree.tcl : bank clock tree edits after the tree builder
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] clock_repair.tcl]

set block [ord::get_db_block]

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 920 "no cell $name"
    }
    return $master
}

proc is_tree_cell {master} {
    return [regexp {^(BUF|INV|CKINV|CKBUF|ICG)} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Register and macro clock pins below a net, through buffers and gates. The
# tree builder's dummy loads drive nothing and end there.
proc sinks_below {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_tree_cell $master]} {
                if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
                set driven [output_net $inst]
                if {$driven ne "NULL"} {
                    lappend queue $driven
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc new_buffer {master name location input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] $name]
    lassign $location x y
    $inst setLocation [::ord::microns_to_dbu $x] [::ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# Each SRAM clock pin takes 25 fF, as much as 40 flop clock pins, and broke
# the 50 ps clock-pin slew on the leaf net it was hung on (run 41). Each
# SRAM therefore gets its own buffer beside its clock pin, fed from the
# tree two levels above the leaf of its nearest flop. That clocks it a
# level ahead of its flops, which keeps the hold buffers on its inputs near
# run 41's count. Fed one level up, level with its flops, the SRAMs took
# 521 more hold buffers at the tree stage. Clock gates are no candidates,
# as they sit a whole branch earlier.
set macro_buffer BUFx12_ASAP7_75t_SL
set macro_levels_up 2
set index 0
foreach entry $::detached_clock_pins {
    lassign $entry iterm registers
    lassign [$iterm getAvgXY] - x y
    set best_pin NULL
    set best_distance inf
    foreach register $registers {
        if {[string match ICG* [[$register getMaster] getName]]} continue
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance >= $best_distance} continue
        foreach pin [$register getITerms] {
            if {[[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getNet] ne "NULL"} {
                set best_pin $pin
                set best_distance $distance
            }
        }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best_pin eq "NULL"} {
        utl::error FLW 921 "no register leaf for $name"
    }
    set feed [$best_pin getNet]
    for {set level 0} {$level < $macro_levels_up} {incr level} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set feed [$input getNet]
            }
        }
    }
    set net [new_clock_net clknet_macro_$index]
    $iterm connect $net
    new_buffer $macro_buffer clkbuf_macro_$index [list [microns $x] [microns $y]] $feed $net
    utl::info FLW 922 "$name on its own buffer from [$feed getName]"
    incr index
}

# ---------------------------------------------------------------------------
# Tree builder's delay buffers
# ---------------------------------------------------------------------------

# The tree builder balances its branches with chains of delay buffers that
# it times without wires, and it balanced run 41's registers on the slowest
# gated branch. Its chains are taken out, and the branches are balanced
# below once the gates have moved.
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend delay_buffers [$inst getName]
    }
}
# remove_buffers with no instance named strips every buffer. It needs
# parasitics that include the macro buffers just added.
if {[llength $delay_buffers]} {
    estimate_parasitics -placement
    remove_buffers {*}$delay_buffers
}
utl::info FLW 924 "[llength $delay_buffers] delay buffers of the tree builder taken out"

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# The RTL's gates are ICGx1 in RVT, which took 30 to 46 ps into the single
# root buffer of their branch. The same gate in SLVT at twice the drive
# keeps the input load and function.
set gate_cell ICGx2_ASAP7_75t_SL
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [master_of $gate_cell]
    }
}

# ---------------------------------------------------------------------------
# Port buffer and gate trunk
# ---------------------------------------------------------------------------

# The port's driver (BUFx2 in the constraints) took 43 ps and an 88 ps slew
# into the 11 fF of two roots 50 um away (run 41). One large buffer at the
# pin now takes the port's whole load.
set port_buffer BUFx24_ASAP7_75t_SL
set port_net [[$block findBTerm clk] getNet]
set trunk [new_clock_net clknet_port]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
}
set pin_box [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$pin_box getBBox]
set core [$block getCoreArea]
set pin_x [microns [$pin_box xCenter]]
set pin_y [microns [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - 270)}]]
new_buffer $port_buffer clkbuf_port [list $pin_x $pin_y] $port_net $trunk

# The gates of the large gated branches (b0_clk, b1_clk and the return
# clock, about 650 registers each) hung three buffer levels down the tree
# builder's gate tree, and their own trees then took four more, so these
# branches set the bank's insertion delay (run 42: 329 to 369 ps). Their
# clock pins are moved onto the port buffer's net, which reaches them
# straight on the clock layers.
set trunk_gate_registers 200
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [output_net $inst]
    if {$gated eq "NULL" || [llength [sinks_below $gated]] < $trunk_gate_registers} continue
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $trunk
    utl::info FLW 923 "[$inst getName] on the port buffer, [llength [sinks_below $gated]] registers behind it"
}

global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Sizes and balance
# ---------------------------------------------------------------------------

# Sizes are set to 50 ps on the placement's estimate, the clock-pin limit,
# and the routed wires can add to it; the ECO stage repairs every clock net
# to that limit less its slew margin after routing
set tree_slew $::grade::max_clock_transition
repair_clock_slew clk $tree_slew {estimate_parasitics -placement}

# Register clock pins by their name without the database's escapes
set sta_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sta_pins [get_full_name $pin] $pin
}
proc branch_pins {net} {
    upvar 1 sta_pins sta_pins
    set pins {}
    foreach sink [sinks_below $net] {
        set name [string map {\\ {}} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
        if {![dict exists $sta_pins $name]} {
            utl::error FLW 925 "clock pin $name is not a register clock pin"
        }
        lappend pins [dict get $sta_pins $name]
    }
    return $pins
}
proc latest {pins} {
    set late -inf
    foreach pin $pins {
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    return $late
}

# Each branch off the port buffer and its copies from the slew repair (a
# gate, the gate tree, the register tree) gets delay buffers at its head until its latest register is within
# a buffer's delay and the tolerance of the bank's latest
set delay_cell BUFx12_ASAP7_75t_SL
set tolerance 5
set branches {}
foreach port_load [$port_net getITerms] {
    set port_copy [output_net [$port_load getInst]]
    foreach iterm [$port_copy getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        set pins [branch_pins $net]
        if {[llength $pins]} {
            dict set branches [$inst getName] [list $iterm $pins]
        }
    }
}
set bank_latest [latest [dict values $sta_pins]]
set inserted 0
dict for {name entry} $branches {
    lassign $entry head pins
    lassign [$head getAvgXY] - x y
    for {set count 0} {$count < 8} {incr count} {
        set late [latest $pins]
        set input [$head getNet]
        set driver [$input getFirstOutput]
        set step [expr {[get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
                        - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
        if {$count == 0} {
            set step 22
        }
        if {$late + $step > $bank_latest + $tolerance} break
        set net [new_clock_net clknet_balance_${inserted}]
        $head disconnect
        $head connect $net
        new_buffer $delay_cell clkbuf_balance_${inserted} [list [microns $x] [microns $y]] $input $net
        incr inserted
        estimate_parasitics -placement
    }
    utl::info FLW 926 [format "branch %s: latest %.1f ps, %d delay buffers" $name [latest $pins] $count]
}
global_connect
repair_clock_slew clk $tree_slew {estimate_parasitics -placement}

set all_pins [dict values $sta_pins]
set early inf
foreach pin $all_pins {
    set early [expr {min($early, [get_property $pin arrival_max_rise])}]
}
utl::info FLW 927 [format "tree latency %.1f to %.1f ps over %d clock pins, %d delay buffers" \
    $early [latest $all_pins] [llength $all_pins] $inserted]
