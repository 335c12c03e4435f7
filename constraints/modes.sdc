# ---------------------------------------------------------------------------
# modes.sdc : mode, period and derates shared by both levels
# ---------------------------------------------------------------------------

source constraints/grade.sdc
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode and corner
# ---------------------------------------------------------------------------

# Flow sessions use the mode flow, which is func_aged with scan_en left
# free, so that shift paths get hold repair too.
if {![info exists ::env(SIGNOFF_MODE)]} {
    error "modes.sdc: SIGNOFF_MODE is not set (func, func_aged, shift, shift_aged, flow or view)"
}
set mode $::env(SIGNOFF_MODE)
switch -- $mode {
    func       { set shift 0; set aged 0 }
    func_aged  { set shift 0; set aged 1 }
    shift      { set shift 1; set aged 0 }
    shift_aged { set shift 1; set aged 1 }
    flow       { set shift 0; set aged 1 }
    view       { set shift 0; set aged 0 }
    default    { error "modes.sdc: unknown mode $mode" }
}

# A flow session holds both corners at once, so it takes the slow corner's
# derates, which are the stricter ones for setup and equal for hold.
set role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set role $::env(SIGNOFF_ROLE)
}

set clk_period [expr {$shift ? 10000.0 : 1111.0}]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

# A bank's timing view is written without derates. The mode that reads it
# derates its delay arcs as any other cell's, and its check arcs by the
# check derates below, since a view's setup and hold arcs hold the bank's
# own path from the input to its register and the bank's clock.
if {$mode eq "view"} {
    return
}

set_timing_derate -early -cell_delay $::grade::ocv_early
set_timing_derate -late  -cell_delay $::grade::ocv_late
set_timing_derate -early -net_delay  $::grade::ocv_early
set_timing_derate -late  -net_delay  $::grade::ocv_late

# Aging at the slow corner slows every cell. At the fast corner it is applied
# to the clock network alone, where it widens the hold check.
if {$aged && $role eq "fast"} {
    set_timing_derate -late -cell_delay -clock $::grade::aged_late
} elseif {$aged} {
    set_timing_derate -late -cell_delay $::grade::aged_late
}

# SRAM views are typical only
set macro_late [expr {$aged && $role ne "fast" ? $::grade::typical_view_aged_late : $::grade::typical_view_late}]
foreach view $::grade::typical_views {
    set cells [get_lib_cells -quiet */$view]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay $::grade::typical_view_early $cells
        set_timing_derate -late  -cell_delay $macro_late $cells
    }
}

# Check arcs. -cell_delay leaves setup and hold arcs as the Liberty gives
# them, so they take derates of their own. A setup arc is scaled by the
# late derate of its cell's delays. The late check derate scales setup
# arcs and the early one hold arcs. A bank view's hold arc is mostly the
# bank's own clock insertion, which the early delay derate would shrink,
# so it is scaled by the late derate of the clock network instead: OCV,
# and aging wherever the mode ages the clock (func_aged and shift_aged at
# both corners). The kit's cells and the SRAM views keep their
# characterized hold times, which are not a path.
set check_late [expr {$aged && $role ne "fast" ? $::grade::aged_late : $::grade::ocv_late}]
set check_clock [expr {$aged ? $::grade::aged_late : $::grade::ocv_late}]
set_timing_derate -late -cell_check $check_late
foreach view $::grade::typical_views {
    set cells [get_lib_cells -quiet */$view]
    if {[llength $cells]} {
        set_timing_derate -late -cell_check $macro_late $cells
    }
}
set_timing_derate -early -cell_check 1.0
set partitions [get_lib_cells -quiet */iwt_bank]
if {[llength $partitions]} {
    set_timing_derate -early -cell_check $check_clock $partitions
}

set_max_transition $::grade::max_transition [current_design]
