# ---------------------------------------------------------------------------
# eco.mk : bank ECO settings on the routed database
# ---------------------------------------------------------------------------

# Six threads, so that a second flow can run beside the ECO on this machine
BANK_ECO_THREADS := 6

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Slew and capacitance are repaired to 90% of their limits, because the new
# nets are judged on global-route estimates until they are extracted
BANK_ECO_SLEW_MARGIN := 10
BANK_ECO_CAP_MARGIN  := 10

# Setup is repaired 5 ps past zero, which covers the 1.5 ps by which the
# two-corner session reads the port paths better than sign-off
BANK_ECO_SETUP_MARGIN := 5

# Hold keeps the flow's own margin (flow/iwt_bank/hold.mk)
BANK_ECO_HOLD_MARGIN := $(BANK_HOLD_MARGIN)

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The incremental global route keeps the stage's overflow and round limit
# (flow/iwt_bank/route.mk)
BANK_ECO_GLOBAL_ROUTE := -allow_congestion -congestion_iterations $(BANK_INCREMENTAL_ROUNDS)

# Search-and-repair rounds of the detailed router at most. It also stops
# once a round leaves as many violations as the round before.
BANK_ECO_DETAIL_ROUNDS := 20

# Restarts of the detailed route after DRT-1231 on an untouched net
BANK_ECO_ROUTE_RESTARTS := 3
