# ---------------------------------------------------------------------------
# repair_bound.tcl : setup repair bounded to a number of passes
# ---------------------------------------------------------------------------

# The order unit's grant broadcast misses by about 600 ps at the top, which
# resizing and buffering cannot recover, and repair after the tree was
# still at the same slack after 540 rounds. The flow's repair calls are
# given a bound, TOP_REPAIR_PASSES, on passes and on rounds.
rename ::repair_timing_helper ::flow_repair_timing_helper

proc ::repair_timing_helper {args} {
  ::flow_repair_timing_helper -max_passes $::env(TOP_REPAIR_PASSES) \
      -max_iterations $::env(TOP_REPAIR_PASSES) {*}$args
}
