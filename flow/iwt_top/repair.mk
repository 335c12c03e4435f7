# ---------------------------------------------------------------------------
# repair.mk : iteration bound of the top's setup repair after placement
# ---------------------------------------------------------------------------

# The setup repair of run 24's tree stage reached -156.5 ps in 170
# iterations and then took buffers out and put them back for 720 more
# without a better slack, and run 25's placement-stage repair stood at
# -244.5 ps from its 442nd iteration to past its 970th, so every setup
# repair at the top stops after this many iterations
# (flow/iwt_top/place_repair.tcl, flow/iwt_top/repair.tcl)
TOP_REPAIR_ITERATIONS := 200
