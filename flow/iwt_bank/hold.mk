# ---------------------------------------------------------------------------
# hold.mk : bank hold repair margin, passed to the clock-tree and global
# routing stages, which run the hold repair
# ---------------------------------------------------------------------------

# The constraints already hold 10 ps of hold uncertainty. With the platform
# setting's 20 ps on top, the scan hops, which have no logic between two
# flops, took 10.4% of cell area in hold buffers (run 11), over the limit of
# 10%. The bank repairs to 10 ps past zero instead; a miss that extracted
# parasitics or the flat timing across the levels find is left to the ECO
# stage on the routed database.
BANK_HOLD_MARGIN := 10

# Hold repair takes the kit's delay cells, which the platform bars with its
# weak cells (flow/common/hold_cells.tcl), in the tree, global-route and ECO
# stages
BANK_HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
