# ---------------------------------------------------------------------------
# detail.mk : top detailed routing rounds
# ---------------------------------------------------------------------------

# The bank's route took about 25 minutes a round at first and ended clean
# after six (run 28). The top has about four times the bank's cells: its
# first round took 47.6 minutes and left 71,553 violations on an overflowed
# global route (run 31), and run 15's first repair round took about 45
# minutes more. The value is the router's last iteration, counted from 0:
# 1 gives the first route and one repair round (run 37, 64,739 violations
# to 23,465); 2 gives a second repair round, so that the tree, the routes,
# the GDS and the sign-off still fit one working session, and the route
# keeps what remains for the sign-off's drc and routing checks.
TOP_DETAIL_ROUNDS := 2

# The detailed router runs on ten threads (the other stages on eight or four),
# which leaves cores for a bank stage beside it; its peak was 32 GB on eight
TOP_DETAIL_THREADS := 10
