# ---------------------------------------------------------------------------
# post_cts.tcl : macro clocks, port budgets on the built tree, repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# A level with tree edits of its own hangs its macro clocks there
if {[env_var_exists_and_non_empty POST_TREE_TCL]} {
    source $::env(POST_TREE_TCL)
} else {
    attach_macro_clocks
}
estimate_parasitics -placement

# The SDC is read again now that the tree exists, so at_mean_arrival moves
# every port delay onto the mean clock arrival before the repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

source [file join [file dirname [info script]] scan_exceptions.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
