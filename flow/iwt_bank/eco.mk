# ---------------------------------------------------------------------------
# eco.mk : bank ECO settings on the routed database
# ---------------------------------------------------------------------------

BANK_ECO_THREADS := $(THREADS)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Slew and capacitance are repaired to 90% of their limits, because the new
# nets are judged on global-route estimates until they are extracted
BANK_ECO_SLEW_MARGIN := 10
BANK_ECO_CAP_MARGIN  := 10

# Clock port root, lone clock sinks and distant output ports
BANK_ECO_CLOCK_ROOT_CELL     := BUFx16f_ASAP7_75t_SL
BANK_ECO_LONE_SINK_DISTANCE  := 20
BANK_ECO_PORT_SEGMENT        := 40
BANK_ECO_PORT_BUFFER_CELL    := BUFx4f_ASAP7_75t_R

# Wire under the clock layers that a clock net may keep for each pin (um),
# as the clock-layer check allows for via stacks
BANK_ECO_CLOCK_ACCESS := 1.0

# Setup is repaired 20 ps past zero, and hold repair keeps that margin.
# The repaired nets are judged on their global routes, and in run 57 the
# ECO's own +10.6 ps read -17.7 ps once extracted.
BANK_ECO_SETUP_MARGIN := 20

# Hold is repaired to 5 ps, half the flow's margin, which leaves room for
# flat timing across the levels (4 to 6 ps worse than the bank alone). In
# run 57 the routed bank met hold at sign-off, and repair to the flow's
# 10 ps put 334 buffers among routed cells, whose detailed route then
# stopped at 1,237 violations.
BANK_ECO_HOLD_MARGIN := 5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The incremental global route keeps the stage's overflow and round limit
# (flow/iwt_bank/route.mk)
BANK_ECO_GLOBAL_ROUTE := -allow_congestion -congestion_iterations $(BANK_INCREMENTAL_ROUNDS)

# Every net that the repair did not touch keeps its wires. The router then
# routes the changed nets and repairs with its own schedule, up to the
# flow's round limit (flow/iwt_bank/detail.mk). Run 38's incremental route
# stepped the router one round at a time with every window's nets ripped
# up, and went from 601 violations to 1,939 in its first round; run 32 took
# the wires off every net and left one marker after 2 h 46 min.
BANK_ECO_DETAIL_ROUNDS := $(BANK_DETAIL_ROUNDS)

# Restarts of the detailed route after DRT-1231 on an untouched net
BANK_ECO_ROUTE_RESTARTS := 3

# Repair rounds after the route: the nets of the last report's markers, and
# every net whose guides come within this margin (um) times the round of a
# marker, are routed again. The stage fails if a marker is left.
BANK_ECO_FIX_ROUNDS := 3
BANK_ECO_FIX_MARGIN := 1.0

# The route writes its database and report after the route and each round.
# With BANK_ECO_ROUTE_RESUME=1 the repair rounds start from those.
BANK_ECO_ROUTE_RESUME := 0
