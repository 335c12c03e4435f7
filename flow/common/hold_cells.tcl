# ---------------------------------------------------------------------------
# hold_cells.tcl : hold repair with the kit's delay cells
# ---------------------------------------------------------------------------

# The platform's dont-use pattern *xp* bars the kit's delay cells HB1xp67 to
# HB4xp67 with its weak cells, so hold repair strings BUFx2 cells: 14.4 ps
# each at FF for 0.073 um2, against 38.5 ps for 0.102 um2 from HB4xp67 (both
# RVT, 15 ps input slew, 0.6 fF load). In run 53 the bank's ingress inputs
# took about five BUFx2 each, which filled the twelve rows under the north
# pin row to 95% and left the detailed router's markers there. The cells
# named in HOLD_DELAY_CELLS are freed for hold repair alone and barred again
# after it, so that neither setup repair nor slew repair takes them. With
# HOLD_DELAY_CELLS unset or empty this file changes nothing.

# Runs script with the delay cells free
proc with_hold_delay_cells {script} {
    if {![info exists ::env(HOLD_DELAY_CELLS)] || $::env(HOLD_DELAY_CELLS) eq ""} {
        return [uplevel 1 $script]
    }
    set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    if {[llength $cells] == 0} {
        utl::error FLW 980 "HOLD_DELAY_CELLS ($::env(HOLD_DELAY_CELLS)) matches no Liberty cell"
    }
    unset_dont_use $cells
    set failed [catch {uplevel 1 $script} result options]
    set_dont_use $cells
    return -options $options $result
}

# The flow's repair_timing_helper repairs setup and hold in one call. It is
# split in two, setup first as the single call does, and the hold half gets
# the delay cells. A call that names -setup or -hold itself is passed on.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""
    && [info commands ::repair_timing_helper] ne ""
    && [info commands ::repair_timing_without_delay_cells] eq ""} {
    rename ::repair_timing_helper ::repair_timing_without_delay_cells
    proc ::repair_timing_helper {args} {
        if {"-setup" in $args || "-hold" in $args} {
            return [::repair_timing_without_delay_cells {*}$args]
        }
        ::repair_timing_without_delay_cells -setup {*}$args
        with_hold_delay_cells [list ::repair_timing_without_delay_cells -hold {*}$args]
    }
    utl::info FLW 981 "hold repair takes the delay cells $::env(HOLD_DELAY_CELLS)"
}
