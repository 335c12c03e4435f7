# ---------------------------------------------------------------------------
# place.mk : top placement settings
# ---------------------------------------------------------------------------

# Repair may put a buffer of a long net over a bank, 63 um from the nearest
# row, which is farther than the legaliser searches by default
TOP_LEGALISER := -max_displacement {1500 300}

# Timing-driven global placement reruns design repair on the whole top,
# and each repaired net recomputed the delays of the full graph: after 20
# minutes it had not passed its first 1,000 of 59,682 nets. The top is
# placed without it, and the repair after global placement and the one after
# the clock tree take over.
TOP_TIMING_DRIVEN := 0


# The order unit's fence spans the band between its register files' outer
# edges (flow/iwt_top/fence.tcl); the alternative is the spine less a margin
TOP_FENCE_BAND   := regfiles
TOP_FENCE_MARGIN := 10

# Soft placement blockages over the channel's mouths (flow/iwt_top/fence.tcl):
# depth into the spine and reach beside the channel, in um; 0 places none
TOP_MOUTH_DEPTH := 0
TOP_MOUTH_REACH := 20
