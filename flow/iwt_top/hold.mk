# ---------------------------------------------------------------------------
# hold.mk : top repair settings for the tree and global routing
# ---------------------------------------------------------------------------

# The same 10 ps past zero as the bank, on top of the constraints' 10 ps of
# hold uncertainty. A miss that extracted parasitics or the flat timing
# across the levels find is left to the ECO stage on the routed database.
TOP_HOLD_MARGIN := 10

# Setup repair works on the worst 5% of failing endpoints only. With the
# order unit's grant broadcast some 600 ps short after placement (run 13),
# repair of every endpoint had not ended after 960 rounds in run 10.
TOP_TNS_PERCENT := 5

# Passes of each setup repair (flow/iwt_top/repair_bound.tcl)
TOP_REPAIR_PASSES := 100
