# ---------------------------------------------------------------------------
# hold_only.tcl : hold repair only at the top
# ---------------------------------------------------------------------------

# The order unit's grant broadcast and the port-driven clock gate enables
# miss by 500 to 700 ps at the top, which resizing cannot recover. Setup
# repair after the tree stood at the same slack for 540 rounds, and with a
# bound on its rounds it stopped with an assertion in the resizer's journal
# (signal 6 after round 100). The flow's repair calls at the top therefore
# repair hold only, and setup stays as placement and the tree leave it.
rename ::repair_timing_helper ::flow_repair_timing_helper

proc ::repair_timing_helper {args} {
  ::flow_repair_timing_helper -hold {*}$args
}
