# ---------------------------------------------------------------------------
# macros.tcl : bank quadrants and order-link register files
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common setup.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set row_height  [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc macro_width {inst}  { return [microns [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [microns [[$inst getMaster] getHeight]] }

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 210 "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]] $orientation"
}

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------

# Bank N takes the quadrant of its bits, bit 0 east and bit 1 north. North
# banks are mirrored about x (MX), so that every port edge faces the spine.
# A north bank stands on a row boundary, or cut_rows leaves a part row
# under it.
for {set index 0} {$index < 4} {incr index} {
    set bank [find_instance iwt_bank *u_bank$index]
    set east  [expr {$index & 1}]
    set north [expr {$index >> 1}]
    set x [expr {$east ? $core_right - [macro_width $bank] : $core_left}]
    if {$north} {
        set y [expr {$core_bottom + floor(($core_top - $core_bottom - [macro_height $bank]) / $row_height) * $row_height}]
        place_at $bank $x $y MX
    } else {
        place_at $bank $x $core_bottom R0
    }
}

set south_bank [find_instance iwt_bank *u_bank0]
set north_bank [find_instance iwt_bank *u_bank3]
set spine_low    [microns [[$south_bank getBBox] yMax]]
set spine_high   [microns [[$north_bank getBBox] yMin]]
set channel_low  [microns [[$south_bank getBBox] xMax]]
set channel_high [microns [[$north_bank getBBox] xMin]]

# ---------------------------------------------------------------------------
# Register files
# ---------------------------------------------------------------------------

# The next file stands against the spine's south side east of the channel,
# the skip file against its north side west of it, so no vertical cut
# crosses both. The kit puts every pin on the west edge (R0), so the west
# file is mirrored (MY) and both pin edges face the channel, beside which
# the order unit sits.
set links_next [find_instance fakeregfile_128x64 *u_links_next*]
set links_skip [find_instance fakeregfile_128x64 *u_links_skip*]
set channel_gap 4.32

# The row halos of a file and of the bank beside it meet without overlap,
# or cut_rows leaves a part row under the bank
set side_gap [expr {ceil(2 * $::env(MACRO_ROWS_HALO_Y) / $row_height) * $row_height}]

# The files bound a band of 130 um at the spine's middle, which holds the
# order unit's fence, so that the fence at its density fits inside the
# channel (doc/plan.rst, section 10.2)
set order_band [expr {[info exists ::env(TOP_ORDER_BAND)] ? $::env(TOP_ORDER_BAND) : 130.0}]
set band_low  [expr {floor((($spine_low + $spine_high - $order_band) / 2 - $core_bottom) / $row_height) * $row_height + $core_bottom}]
set band_high [expr {$band_low + ceil($order_band / $row_height) * $row_height}]

set links_next_y [expr {$band_low + $side_gap}]
set links_skip_y [expr {$band_high - $side_gap - [macro_height $links_skip]}]

# TOP_LINKS_PLACE centre: each file stands beside the channel, inside the
# order unit's fence. Every horizontal track on M1 to M4 across a file is
# then lost to the unit's own nets, which run from one side of the file to
# the other: runs 25 and 26 overflowed global routing by 12,570 and 13,514,
# most of it over the two files. TOP_LINKS_PLACE ends: the files stand at
# the fence's west and east ends (flow/iwt_top/order_area.tcl gives its
# width), with their pin edges facing into the unit, so that the unit's
# nets no longer cross them.
switch -- $::env(TOP_LINKS_PLACE) {
    centre {
        set links_next_x [expr {$channel_high + $channel_gap}]
        set links_skip_x [expr {$channel_low - $channel_gap - [macro_width $links_skip]}]
    }
    ends {
        source [file join [file dirname [info script]] order_area.tcl]
        lassign [order_fence_members] members area
        set height [expr {$links_skip_y + [macro_height $links_skip] - $links_next_y}]
        set width  [order_fence_width $area $height [list $links_next $links_skip]]
        set centre [expr {($channel_low + $channel_high) / 2}]
        set links_skip_x [expr {ceil(($centre - $width / 2) / 0.054) * 0.054}]
        set links_next_x [expr {floor(($centre + $width / 2 - [macro_width $links_next]) / 0.054) * 0.054}]
    }
    default {
        utl::error FLW 212 "TOP_LINKS_PLACE is $::env(TOP_LINKS_PLACE), not centre or ends"
    }
}
place_at $links_next $links_next_x $links_next_y R0
place_at $links_skip $links_skip_x $links_skip_y MY
