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

# A timing view is written without derates on its delay arcs, which the
# mode derates as any cell's. Its check arcs hold the view's own clock
# insertion and data paths already derated for this reading (Kunzite-IWT
# Write-Ordering Slice: Integration Notes, section 8), so they take the
# check derates below as any cell's.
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

# Check arcs
# -cell_delay leaves setup and hold arcs as the Liberty gives them. Setup
# arcs take the late derate of the cells' delays, and hold arcs keep their
# characterized value.
set check_late [expr {$aged && $role ne "fast" ? $::grade::aged_late : $::grade::ocv_late}]
set_timing_derate -late -cell_check $check_late
foreach view $::grade::typical_views {
    set cells [get_lib_cells -quiet */$view]
    if {[llength $cells]} {
        set_timing_derate -late -cell_check $macro_late $cells
    }
}
set_timing_derate -early -cell_check 1.0

set_max_transition $::grade::max_transition [current_design]
