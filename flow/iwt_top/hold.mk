# ---------------------------------------------------------------------------
# hold.mk : top repair settings for the tree and global routing
# ---------------------------------------------------------------------------

# The same 10 ps past zero as the bank, on top of the constraints' 10 ps of
# hold uncertainty. A miss that extracted parasitics or the flat timing
# across the levels find is left to the ECO stage on the routed database.
TOP_HOLD_MARGIN := 10

# Setup repair after the tree works on the worst tenth of the violating
# endpoints and stops after this many passes (flow/iwt_top/repair.tcl)
TOP_REPAIR_TNS    := 10
TOP_REPAIR_PASSES := 20

# After the tree no setup repair runs, only hold repair. Run 26's tree
# stage ran 1,080 iterations in over two hours at twenty passes, and stood
# between -156 and -174 ps from its 480th iteration on. At two passes, the
# current RTL's tree stage took its first pass over the worst 53 endpoints
# from -149.9 to -115.0 ps in about 25 minutes, with the total only 3%
# lower, and its second pass gained 0.7 ps in the next 15 minutes (run 37).
# Most of the loss from placement is clock skew at the order unit's pick
# (run 36), which resizing does not recover.
TOP_TREE_REPAIR_PASSES := 0

# Hold repair stops once its buffers reach this share of the cells
# (flow/iwt_top/repair.tcl)
TOP_HOLD_BUFFER_PERCENT := 7
