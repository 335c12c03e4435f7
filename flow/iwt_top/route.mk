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

# Repair after global routing is off. On the current RTL's tree (run 62)
# its slew repair took 56 minutes on eight threads for 3,118 buffers, its
# one setup pass took -535.9 ps to -308.1 ps, and its hold repair then
# added about two buffers a round with the divider's phase register
# stuck at -169.6 ps, so the stage did not end in 3.7 hours. The
# routed top is signed off with what the tree stage left; the misses are
# listed, not repaired here. Set to 0, the stage repairs slew and
# capacitance, then one pass of setup and the bounded hold repair
# (flow/iwt_top/repair.tcl) on the routes' parasitics.
TOP_SKIP_INCREMENTAL_REPAIR := 1
