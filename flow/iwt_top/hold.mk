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

# After the tree the repair stops after two passes: run 26's tree stage
# ran 1,080 iterations in over two hours at twenty passes, and stood
# between -156 and -174 ps from its 480th iteration on
TOP_TREE_REPAIR_PASSES := 2

# Hold repair stops once its buffers reach this share of the cells
# (flow/iwt_top/repair.tcl)
TOP_HOLD_BUFFER_PERCENT := 7
