==========================================
Run 57: Bank Hold Repair on Delay Cells
==========================================

Run 53's route markers lay in one spot below the bank's north port row (x 28
to 39 um, y 124 to 126 um), and its ECO stage's repair rounds did not clear
them. The twelve rows under the ingress half of the port row were filled to
95% of their area, almost all with hold buffers and input buffers: each
ingress input is timed for hold from 0 ps at the mean clock arrival and
reaches a register whose clock comes up to 45 ps later, and hold repair met
that with strings of about five BUFx2 cells. The platform's dont-use
pattern ``*xp*`` bars the kit's delay cells together with its weak cells,
so BUFx2 was the only hold buffer on offer.

=================================== ============== ==============
Cells in the 12 rows under the      Run 53         Run 57
port row (y 123.9 to 127.2 um)
=================================== ============== ==============
x 0 to 24 um, cell area             49.0 um2       27.0 um2
x 24 to 44 um, cell area            62.5 um2 (95%) 39.6 um2 (60%)
x 24 to 44 um, hold buffers         582            200
x 44 to 64 um, cell area            62.4 um2       60.8 um2
=================================== ============== ==============

Both columns are read on the routed database before the ECO stage. Hold
repair now frees HB1xp67 to HB4xp67 for the hold half of each repair and
bars them again after it, in the tree, global-route and ECO stages
(``flow/common/hold_cells.tcl``). At FF HB4xp67 gives 38.5 ps for 0.102 um2
against 14.4 ps for 0.073 um2 from BUFx2 (RVT, 15 ps input slew, 0.6 fF),
and the repair picks it as the hold buffer. Setup and slew repair keep the
platform's list. The bank's synthesis, floorplan and placement are those of
run 53, and the run started again at the tree stage (``make bank-eco``,
eight threads).

=================================== ============================ ============================
Figure                              Run 53                       Run 57
=================================== ============================ ============================
hold buffers at the tree stage      3,375                        1,690
hold repair at global routing       5 buffers                    166 buffers
routed WNS at SS, flow timer        -1.49 ps                     -3.88 ps (TNS -25.4 ps)
routed hold, flow timer             \-                           +0.71 ps
detailed route, six rounds          47 violations                4 violations
=================================== ============================ ============================

The route's trace ran 21,019, 4,457, 3,976, 24, 4 and 4 over its six
rounds, and its four markers lie at one spot, (67.1, 86.5) um on M2, away
from the port row. The sign-off command on the routed database before the
ECO stage (``signoff run`` on a scratch copy of ``signoff/iwt_bank.toml``
that names ``base/6_final``, not committed) passes 23 checks, drc and LVS
among them, and fails four:

=================================== ====================================================
Check                               Routed database before the ECO stage
=================================== ====================================================
routing                             4 markers (EOL keep-out and spacing on M2) between
                                    ``_17599_`` and ``net28981`` at (67.07, 86.52) um
slack                               setup -3.9 ps in ``func_aged`` at SS, 10 of 14,842
                                    endpoints, 25.4 ps in all; hold met in every mode
clocks                              60.6 ps at ``scan_lockup_1_10/CLK`` at TT, 1 of
                                    7,079 pins, in every mode
electrical                          26 pins over 80 ps at SS, worst 141.8 ps at
                                    ``scan_out[2]``; 2 at TT and FF
drc, lvs, ir, power                 pass; power 44.56 mW
=================================== ====================================================

The first ECO stage repaired the clock tree (8 buffers resized, 1 split, 5
nets still over its 45 ps target by its own estimate), slew (101 buffers
in 96 nets) and hold to the flow's 10 ps margin (334 buffers), 448 cells
in all. Its detailed route stopped twice on DRT-1231 at scan-enable pins
(``u_buffer.g_slot[0].data[389]`` and ``b1_data[133]``) in its third round,
took those nets' wires off and started again, and its third start ended
its six rounds at 1,237 violations, unchanged over the last three, most of
them M1 and M2 spacing between clock nets and the supply rails. Its first
repair round was stopped at 1,580, so that stage wrote no database. The
ECO stage now repairs hold to 5 ps, which leaves room for flat timing
across the levels (4 to 6 ps worse than the bank alone).

The second ECO stage, with hold repaired to 5 ps, changed 253 cells: the
same clock repair, 101 slew buffers in 96 nets and 139 hold buffers, to
setup +10.57 ps and hold +5.08 ps by its own estimate on global routes. Its
detailed route went 2,887, 620, 523, 29, 1 and 0 over its six rounds with no
DRT-1231 stop. The sign-off command on that database, the bank's final one
(``signoff run signoff/iwt_bank.toml --record``), ends FAIL with 23 checks
passed:

=================================== ====================================================
Check                               ECO database
=================================== ====================================================
routing                             clean; fails only because the pending row for the
                                    4 markers before the ECO no longer matches
slack                               setup -17.7 ps in ``func_aged`` at SS, 29 of 14,842
                                    endpoints, 346.3 ps in all; hold -3.2 ps at FF in
                                    ``func_aged`` and ``shift_aged``, 8 endpoints
                                    (``b0_data[244]`` into ``b1_data[244]``)
clocks                              60.1 ps at ``scan_lockup_1_10/CLK`` at TT
electrical                          11 pins over 80 ps at SS, 9 at TT, 1 at FF, worst
                                    156.0 ps at ``scan_out[2]``
drc, lvs, equiv, ir, gatesim, power pass
=================================== ====================================================

The ECO's repairs were judged on global-route parasitics for the nets it
changed, and the extracted database reads 28 ps worse in setup and 8 ps
worse in hold than that estimate. The lockup latch's clock pin and
``scan_out[2]`` were left by both ECO stages.

The own checks on the final database: SLVT share 7.9%, hold buffers 1,995
cells and 3.0% of cell area, starting utilization 56.0%, all within their
limits; 5 of 255 clock nets above the leaf level lie below M5 and M6 (worst
``clknet_2_3_0_b1_clk``, 21.5 um), against 0; the eight scan chains shift
with no mismatch in simulation of the final netlist. The bank's views of
the three corners were written from the final database, each in a session
of its own. The layout picture is ``runs/pictures/bank_run57.png`` (the
routed database before the ECO stage, with its fill).

Not run: the top on these views.
