# ---------------------------------------------------------------------------
# view_timing.tcl : one corner's Liberty view of a level, fresh or aged
# ---------------------------------------------------------------------------

# One corner per session, so that each view gets its own corner's clock to
# output. Inputs from the environment: VIEW_LIBS, VIEW_ODB, VIEW_SPEF,
# VIEW_SDC, VIEW_CORNER (slow, typical or fast), VIEW_AGED (0 or 1),
# VIEW_DIR and VIEW_WORK.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]
set corner $::env(VIEW_CORNER)
set name ${design}_$corner

# The view's own mode: no derates, since the user's derates apply to the
# view's delay arcs with -cell_delay (Kunzite-IWT Write-Ordering Slice:
# Integration Notes, section 8). The top's SDC drives every input from a
# buffer, which write_timing_model would count into every arc, so its
# set_driving_cell is skipped here, as the bank's SDC skips its own in the
# view mode. A set_drive 0 after the SDC gave a view that differs from one
# read without a driving cell, so it does not stand in for this.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) view
set ::env(SIGNOFF_ROLE) $corner
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# write_timing_model sets the outputs' loads aside. They are cleared before
# the parasitics are read: with the SPEF read ahead of the SDC, the bank's
# clock-to-output arcs came out 11 ps later than with no output load at all.
set_load 0 [all_outputs]
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Aging
# ---------------------------------------------------------------------------

# write_timing_model sets every derate aside, so an aged view takes its late
# cell delays from an SDF file that is aged and read back: every cell at
# the slow and typical corners and the clock network at the fast one, as
# the aged modes derate them. A bank instance carries the bank's aged view
# of the same corner and is left as it is.
proc age_view {sdf} {
    global corner name
    set aging [expr {1.0 + $::grade::aged_late - $::grade::ocv_late}]
    set listing [open $::env(VIEW_WORK)/$name.cells w]
    foreach instance [get_cells *] {
        # Taps and fill have no Liberty cell and no delay
        set cell [get_property $instance ref_name]
        if {[get_lib_cells -quiet -of_objects $instance] in {"" NULL} || $cell eq "iwt_bank"} continue
        if {$corner eq "fast"} {
            set clocked 0
            foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
                if {[sta::is_clock $pin]} {
                    set clocked 1
                }
            }
            if {!$clocked} continue
        }
        puts $listing "[get_full_name $instance] $cell"
    }
    close $listing

    set aged [file rootname $sdf]_aged.sdf
    puts [exec python3 flow/common/age_sdf.py $sdf $aged --factor $aging --cells $::env(VIEW_WORK)/$name.cells]
    read_sdf $aged
    return $aged
}

# The check arcs carry the grade's derates, for a reader who applies the
# aged derates to the fresh view and the OCV derates alone to the aged one
source flow/common/view_checks.tcl
set age {}
if {$::env(VIEW_AGED)} {
    set age age_view
    append name _aged
}
view_checks::write_view $name $::env(VIEW_DIR)/$name.lib $::env(VIEW_WORK)/$name \
    {*}[view_checks::derates $corner $::env(VIEW_AGED)] $::env(VIEW_LIBS) $age [view_checks::delay_side $corner]
