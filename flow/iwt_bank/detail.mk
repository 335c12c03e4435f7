# ---------------------------------------------------------------------------
# detail.mk : bank detailed routing rounds
# ---------------------------------------------------------------------------

# Run 12's detailed route left 26,110 violations after its first pass and
# 1,094 after its third round, the last of which removed four fifths of
# what was left. Each round took about 25 minutes at 8 threads at first.
# The route stops after six rounds and keeps what remains for the
# sign-off's drc and routing checks to report.
BANK_DETAIL_ROUNDS := 6

# With BANK_ROUTE_FIX at 1, the nets in the route's last report are routed
# again from the routed database. Run 41's route left 16 violations in one
# spot after its last two rounds, and the reroute of its 14 nets left 3
# after 70 minutes. In run 53 the reroute of 33 nets restarted after
# DRT-1231 and took the route's 47 violations to 518 in three rounds of 16
# minutes, so the route's markers are left to the ECO stage's own marker
# rounds, which run on the final database in any case.
BANK_ROUTE_FIX := 0
BANK_ROUTE_FIX_THREADS := 4

# Restarts of that reroute after DRT-1231 on a net that kept its wires
# (run 49 stopped on a write-buffer flop's SE pin)
BANK_ROUTE_FIX_RESTARTS := 3
