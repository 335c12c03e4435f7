===============================================
Run 53: Bank on the Derated Check Arcs and ECO
===============================================

The bank was built again from synthesis (``make bank-eco``, eight threads)
with three changes that apply to every later run: every mode derates setup
arcs by the late delay derate and a partition view's hold arcs by the
clock network's late derate, the tree stage sizes its buffers to the
grade's clock transition, and the ECO stage repairs clock nets to 50 ps
less its 10% margin (45 ps) in place of 72 ps. The bank's RTL is that of
run 49. Run 53's placed bank also gave the views on which the top of runs
54 to 56 was placed.

=================================== ==========================
Figure                              Run 53
=================================== ==========================
tree latency at the clock pins      203.5 to 293.4 ps, 7,084 pins
hold buffers at the tree stage      3,375 (4,099 in run 49)
global-route overflow               0
hold repair at global routing       5 buffers, 186 s
detailed route, six rounds          47 violations, 69 min
routed WNS, flow timer              -1.49 ps (TNS -4.07 ps)
ECO clock repair                    8 resized, 1 split, 7 nets still over 45 ps
ECO slew repair                     131 nets, 135 buffers, then 6
ECO hold repair                     607 endpoints, 486 buffers
after the ECO, flow estimate        setup +15.51 ps, hold +10.00 ps
ECO detailed route                  16 violations after six rounds
ECO repair round 1                  16 violations
=================================== ==========================

The route's reroute of its last nets (``flow/iwt_bank/route_fix.tcl``)
stopped on DRT-1231 at the D pin of
``u_tracker.g_address[49].address[32]`` (at 43.6, 105.0 um), destroyed that
net's wire and started again. The second try took the route's 47
violations to 708, 519 and 518 in three rounds of 16 minutes at four
threads and was stopped. The reroute is now off by default
(``BANK_ROUTE_FIX``), and the route's database went on to the final stage
and the ECO.

The ECO stage's own detailed route stopped on DRT-1231 at the same pin,
started again and went 3,733, 760, 679, 90, 20 and 16 over its six rounds.
Its first repair round routed the 12 nets of the markers again and left 16,
most of them end-of-line keep-out and spacing markers on M2 and M3 at x 29.6
to 33.3 um, y 123.9 to 125.8 um, below the bank's north port row. The
second repair round routed 625 nets near the markers again and left 47,
and the run was stopped in the third, so the ECO stage wrote no database. The routed database's markers lie in the same rows as the ECO's, so the cause is local to those rows, and it is to be found there before the next ECO.

The sign-off command ran on the routed database before the ECO
(``signoff run`` on a copy of ``signoff/iwt_bank.toml`` that names
``base/6_final``; not a sign-off of the product, whose database is the ECO
stage's):

=================================== ====================================================
Check                               Routed database before the ECO
=================================== ====================================================
verdict                             FAIL, 21 checks passed, 6 failed
routing                             42 markers in 12 rule items, at x 28 to 39 um,
                                    y 124 to 126 um among others
drc                                 2 M4.S.2 markers at (36.5, 124.6) um, in the 37 of
                                    182 windows that the deck ran on
lvs                                 8 shorts, ``VDD`` to ``net233`` among them
slack                               setup -1.5 ps in ``func_aged`` at SS, 6 of 14,842
                                    endpoints, 4.1 ps in all; hold +3.9 ps
clocks                              67.7 ps at ``scan_lockup_1_10/CLK`` at TT, 1 of
                                    7,079 pins over 50 ps, in every mode
electrical                          52 pins over 80 ps at SS, worst 162.6 ps at
                                    ``scan_out[2]``; 4 at TT and FF
ir, power, gatesim, mutants         pass; power 45.19 mW
=================================== ====================================================

Not run: the sign-off and the own checks on an ECO database, the bank's
views from a routed database, and the top on them.
