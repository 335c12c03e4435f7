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

# The incremental mode keeps the wires of every net that the repair did not
# touch; in run 19's ECO its route stood at 3,633 violations after three
# rounds and about 70 minutes. The full mode takes the wires off every
# signal net and routes the bank again from the new guides with the flow's
# own schedule, which left 6 violations on run 19's placement.
BANK_ECO_ROUTE_MODE := full

# Rounds of the detailed router at most: in the full mode the flow's round
# limit (flow/iwt_bank/detail.mk); in the incremental mode search-and-repair
# rounds, stopping once a round leaves as many violations as the one before
BANK_ECO_DETAIL_ROUNDS := $(if $(filter full,$(BANK_ECO_ROUTE_MODE)),$(BANK_DETAIL_ROUNDS),20)

# Restarts of the detailed route after DRT-1231 on an untouched net
BANK_ECO_ROUTE_RESTARTS := 3
