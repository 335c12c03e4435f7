# ---------------------------------------------------------------------------
# links.mk : where the order unit's two link register files stand
# ---------------------------------------------------------------------------

# centre: beside the channel, inside the order unit's fence; ends: at the
# fence's west and east ends, pin edges facing into the unit
# (flow/iwt_top/macros.tcl)
TOP_LINKS_PLACE := centre
