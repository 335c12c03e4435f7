# ---------------------------------------------------------------------------
# order_area.tcl : cells of the order unit's fence and the fence's width
# ---------------------------------------------------------------------------

# The order unit and the flip sequencer, whose broadcast register starts
# the unit's event compare, are fenced together (flow/iwt_top/fence.tcl).
# At a density of 0.55 the fence overflowed global routing by 184,217, most
# of it over the fence, and at 0.40 the consecutive-grant unit still left
# about 600 overflows on its own nets there, so it is spread to 0.32.
set ::order_fenced {u_order/* u_flip_seq/*}
set ::order_fence_density 0.32

# Standard cells of the fenced units, and their area in um2
proc order_fence_members {} {
    set members {}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set member 0
        foreach pattern $::order_fenced {
            set member [expr {$member || [string match $pattern [$inst getName]]}]
        }
        if {!$member} continue
        lappend members $inst
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    if {[llength $members] == 0} {
        utl::error FLW 920 "no cell of $::order_fenced to fence; the netlist must keep their hierarchy"
    }
    return [list $members $area]
}

# Width of a fence of the given height that holds the cells at the fence
# density and the two register files inside it
proc order_fence_width {area height links} {
    set width [expr {$area / $::order_fence_density / $height}]
    foreach file $links {
        set width [expr {$width + [microns [[$file getMaster] getWidth]] * [microns [[$file getMaster] getHeight]] / $height / 2}]
    }
    return $width
}
