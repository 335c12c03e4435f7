# ---------------------------------------------------------------------------
# detail.mk : top detailed routing rounds
# ---------------------------------------------------------------------------

# The bank's route took about 25 minutes a round at first and ended clean
# after six (run 28). The top has about four times the bank's cells, so its
# route stops after three rounds, to fit a working session, and keeps what
# remains for the sign-off's drc and routing checks to report.
TOP_DETAIL_ROUNDS := 3
