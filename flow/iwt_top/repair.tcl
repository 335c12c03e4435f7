# ---------------------------------------------------------------------------
# repair.tcl : bounded timing repair at the top
# ---------------------------------------------------------------------------

# Unbounded setup repair after the tree stood at the same slack for 960
# rounds on paths that resizing cannot recover (run 10), and a bound on its
# iterations stopped it with an assertion in the resizer's journal (run 13).
# It now works on the worst share of the violating endpoints and stops
# after a fixed number of passes. Hold is repaired in a call of its own.
#
# A bound on its iterations (-max_iterations) still stops it with that
# assertion when the bound is reached (run 26's placement stage), so the
# number of passes is the only bound.
# No pass at all skips the setup repair.
proc ::repair_timing_helper {args} {
  if {$::env(TOP_REPAIR_PASSES) > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns $::env(TOP_REPAIR_TNS) \
        -max_passes $::env(TOP_REPAIR_PASSES) -verbose
  } else {
    utl::info FLW 996 "no setup repair: TOP_REPAIR_PASSES is 0"
  }
  repair_hold_within_clocks
}

# With the slow and fast corners loaded in one session, cfg_clk gets the
# slow corner's latency up to its divider at the fast corner too, so the
# hold checks between clk and cfg_clk read misses that the sign-off timer,
# one corner at a time, does not see: run 25's tree stage read -359.9 ps at
# u_counters/clear_prev and -308.6 ps at u_config/cfg_rdata and had put in
# 6,342 hold buffers after 3,200 iterations. The flow's hold repair leaves
# those crossings out; the sign-off timer checks them with the constraints
# as written, which hold no such exception.
proc ::repair_hold_within_clocks {} {
  set crossings {{clk cfg_clk} {cfg_clk clk}}
  foreach pair $crossings {
    lassign $pair from to
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }

  # The repair stops once the hold buffers reach a share of the cells.
  # Unbounded, run 31's tree stage had taken the total from -150.3 ns to
  # -4.4 ns in 4,880 iterations and then gained about 10 ps a minute on
  # endpoints that also miss setup, with rst_n's first register stuck at
  # -37.5 ps. The resizer ends that bound with an error (RSZ-0060), which
  # is reported here as a warning, and the buffers it put in stay.
  set status [catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose} message]
  foreach pair $crossings {
    lassign $pair from to
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  if {$status} {
    if {![string match *0060* $message]} {
      error $message
    }
    utl::warn FLW 995 "hold repair stopped at $::env(TOP_HOLD_BUFFER_PERCENT)% of the cells in hold buffers"
  }
}
