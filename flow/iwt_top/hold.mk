# ---------------------------------------------------------------------------
# hold.mk : top repair settings for the tree and global routing
# ---------------------------------------------------------------------------

# The same 10 ps past zero as the bank, on top of the constraints' 10 ps of
# hold uncertainty. A miss that extracted parasitics or the flat timing
# across the levels find is left to the ECO stage on the routed database.
TOP_HOLD_MARGIN := 10
