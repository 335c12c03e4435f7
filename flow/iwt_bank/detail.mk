# ---------------------------------------------------------------------------
# detail.mk : bank detailed routing rounds
# ---------------------------------------------------------------------------

# Run 12's detailed route left 26,110 violations after its first pass and
# 6,363 after the second, and each further round took about 25 minutes at
# 8 threads. The first full pass stops after three rounds and keeps what
# remains for the sign-off's drc and routing checks to report.
BANK_DETAIL_ROUNDS := 3
