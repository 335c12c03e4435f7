# ---------------------------------------------------------------------------
# floorplan.tcl : bank macro placement and port-edge pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set site [[lindex [$block getRows] 0] getSite]
set row_height  [microns [$site getHeight]]

# Stacked macros stand two row halos apart, so no row is cut between them
set stack_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]

proc macro_width {inst}  { return [microns [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [microns [[$inst getMaster] getHeight]] }

# Left edge that puts a macro flush with the core's east edge, on a site
proc flush_east {inst} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set room [expr {[microns [$core dx]] - [macro_width $inst]}]
    return [expr {[microns [$core xMin]] + floor($room / $site_width) * $site_width}]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's SRAM pins are all on the left edge. West macros are mirrored
# (MY) and east macros stand upright (R0), so every pin edge faces the
# central data-path column.
set line_low  [find_instance fakeram7_64x256 *u_line_low*]
set line_high [find_instance fakeram7_64x256 *u_line_high*]
set bias      [find_instance fakeram_256x64 *u_lookup*]
set enables   [find_instance fakeram7_128x64 *u_be*]
set tags      [find_instance fakeram7_64x28 *u_tag*]

# Line SRAMs in the two far corners
place_at $line_low $core_left $core_bottom MY
place_at $line_high [flush_east $line_high] $core_bottom R0

# Bias cache on the west edge above the low line SRAM
set stack_y [expr {$core_bottom + ceil(([macro_height $line_low] + $stack_gap) / $row_height) * $row_height}]
place_at $bias $core_left $stack_y MY

# Byte enables and tags on the east edge above the high line SRAM
place_at $enables [flush_east $enables] $stack_y R0
set tags_y [expr {$stack_y + ceil(([macro_height $enables] + $stack_gap) / $row_height) * $row_height}]
place_at $tags [flush_east $tags] $tags_y R0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every pin is on the north edge, which faces the spine at the top. Ingress
# takes the west half and returns the east half, with the clock at the
# middle. Neighbouring pins alternate between M3 and M5, since one layer has
# too few tracks for either half.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set middle [nearest_track M5 [expr {$die_width / 2}]]
# The row ends stay clear of the die's corners by a few global-routing
# cells: in the top, the corners of the banks beside the channel fall in
# routing cells with no capacity left, and pins there overflow (run 39)
set corner_margin 8.0
set clock_margin 1.0

set west_pins {}
foreach group {ing_addr* ing_valid ing_entry* ing_queue* ing_tag* ing_be* ing_data* ing_ready \
               scan_en scan_in* scan_out* rst_n cfg_* err_* flp_*} {
    lappend west_pins {*}[port_names $group]
}
set east_pins {}
foreach group {ord_* snp_* ret_data* ret_be* ret_tag* ret_queue* ret_node* ret_addr* ret_valid} {
    lappend east_pins {*}[port_names $group]
}

set placed [concat $west_pins $east_pins clk]
set missing [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed} continue
    $bterm getName
}]
if {[llength $missing]} {
    utl::error FLW 903 "no pin slot for [llength $missing] ports: [lrange $missing 0 9]"
}

# The clock is on M5, so both rows meet it with an M3 pin
set west_layers [expr {[llength $west_pins] % 2 ? {M3 M5} : {M5 M3}}]
place_pin_row $west_pins north $corner_margin [expr {$middle - $clock_margin}] $west_layers
place_pin_row clk north [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5
place_pin_row $east_pins north [expr {$middle + $clock_margin}] [expr {$die_width - $corner_margin}] {M3 M5}
