# ---------------------------------------------------------------------------
# route.mk : top routing settings
# ---------------------------------------------------------------------------

# Global routing keeps a route that still overflows, so that the detailed
# router can clear the last few hundred crossings at the channel mouths.
# The placed top's route stood at 372 after ten rounds (run 30), each of
# about a minute.
TOP_GLOBAL_ROUTE := -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion

# Routing runs on eight threads, placement and the tree on four
TOP_ROUTE_THREADS := 8

# Rounds of each incremental route after repair (flow/common/incremental_route.tcl)
TOP_INCREMENTAL_ROUNDS := 5

# The platform has no antenna diode (GRT-0246), so repair after global
# routing cannot insert any. Antennas are judged by sign-off.
TOP_SKIP_ANTENNA_REPAIR := 1

# No repair after global routing. The tree stage's hold repair alone put in
# over 7,500 buffers in about an hour (run 31), and a second round on the
# routed estimates would cost as much again, so the routed top's misses are
# left to sign-off and to an ECO on the routed database.
TOP_SKIP_INCREMENTAL_REPAIR := 1
