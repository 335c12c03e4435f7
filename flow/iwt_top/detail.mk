# ---------------------------------------------------------------------------
# detail.mk : top detailed routing rounds
# ---------------------------------------------------------------------------

# The top's global route still overflows (13,063 on the widened cross), so
# the first pass takes the detailed router's initial route and one round of
# repair, and the layout comes out with the violations that remain. The
# bank's initial route alone took 20 minutes.
TOP_DETAIL_ROUNDS := 1
