# ---------------------------------------------------------------------------
# scan_enable.tcl : chains, then a scan-enable tree by location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# The swap leaves scan_en as one net to every scan flop, about 13,900 pins
# at the top. Timing-driven placement repairs it as one net, and its
# parasitic reduction then runs for an hour, so the net gets two levels of
# buffers here, each serving the pins of one square of the die. Timing-driven
# placement would remove them again with every other buffer.
namespace eval ::scan_enable {
    variable buffer_master BUFx4f_ASAP7_75t_R
    variable leaf_square_um 12.0
    variable trunk_square_um 60.0
    variable leaf_limit 32
    variable count 0
}

proc ::scan_enable::location {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of sinks, one per square and at most limit pins each
proc ::scan_enable::groups {sinks square_um limit} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr {int($square_um * $dbu)}]
    set buckets [dict create]
    foreach sink $sinks {
        lassign [location $sink] x y
        dict lappend buckets "[expr {$x / $pitch}],[expr {$y / $pitch}]" [list $x $sink]
    }
    set result {}
    dict for {key members} $buckets {
        set members [lsort -integer -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $limit} {
            set group {}
            foreach member [lrange $members $first [expr {$first + $limit - 1}]] {
                lappend group [lindex $member 1]
            }
            lappend result $group
        }
    }
    return $result
}

# One buffer for a group, at the centre of its pins, driving them all
proc ::scan_enable::buffer_group {block source_net group} {
    variable buffer_master
    variable count
    set master [[ord::get_db] findMaster $buffer_master]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        lassign [location $sink] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name "scan_enable_buffer_$count"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_enable_net_$count"]
    incr count
    foreach sink $group {
        $sink disconnect
        $sink connect $net
    }
    [$inst findITerm A] connect $source_net
    [$inst findITerm Y] connect $net
    return [$inst findITerm A]
}

set block [ord::get_db_block]
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
    error "scan_enable: no scan_en net"
}

set sinks {}
foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

set leaf_inputs {}
foreach group [::scan_enable::groups $sinks $::scan_enable::leaf_square_um $::scan_enable::leaf_limit] {
    lappend leaf_inputs [::scan_enable::buffer_group $block $scan_enable_net $group]
}
set trunk_groups [::scan_enable::groups $leaf_inputs $::scan_enable::trunk_square_um $::scan_enable::leaf_limit]
foreach group $trunk_groups {
    ::scan_enable::buffer_group $block $scan_enable_net $group
}

puts "scan_enable: [llength $sinks] pins under [llength $leaf_inputs] leaf and [llength $trunk_groups] trunk buffers"
