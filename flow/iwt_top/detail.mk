# ---------------------------------------------------------------------------
# detail.mk : top detailed routing rounds
# ---------------------------------------------------------------------------

# The top's global route still overflows, so the first pass bounds the
# detailed router's rounds as the bank's does, and the layout comes out with
# the violations that remain
TOP_DETAIL_ROUNDS := 3
