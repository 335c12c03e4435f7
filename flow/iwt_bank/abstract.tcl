# ---------------------------------------------------------------------------
# abstract.tcl : bank LEF, or one corner's timing view
# ---------------------------------------------------------------------------

# One session per corner, so that each view gets its own corner's clock to
# output. Inputs from the environment: ABSTRACT_ODB, ABSTRACT_CORNER (lef,
# slow or fast), ABSTRACT_LIBS, ABSTRACT_DIR, PLATFORM_DIR.
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

read_db $::env(ABSTRACT_ODB)

if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/iwt_bank.lef
    exit
}

foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}

# The view's own mode: no derates and no driving cell. A bank with its clock
# tree gives the view the built tree, and a routed one its parasitics too.
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
set ::clock_tree_built [expr {$routed || $::env(ABSTRACT_TREE)}]
set ::env(SIGNOFF_MODE) view
set ::env(SIGNOFF_ROLE) $corner
read_sdc constraints/iwt_bank.sdc

# write_timing_model adds the SDC's output load to every load of its
# clock-to-output tables when the SDC is read ahead of the parasitics, so
# the load is cleared first, as the hand-off views' writer does
set_load 0 [all_outputs]
if {$routed} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# The check arcs carry the grade's derates of the top's func_aged reading
source flow/common/view_checks.tcl
view_checks::write_view iwt_bank_$corner $out_dir/iwt_bank_$corner.lib $out_dir/work_$corner \
    {*}[view_checks::derates $corner 0] $::env(ABSTRACT_LIBS) {} [view_checks::delay_side $corner]
