# ---------------------------------------------------------------------------
# detail.mk : top detailed routing rounds
# ---------------------------------------------------------------------------

# The top's global route still overflows, so the first pass takes only the
# detailed router's initial route, and the layout comes out with the
# violations that remain. The bank's initial route alone took 20 minutes.
TOP_DETAIL_ROUNDS := 0
