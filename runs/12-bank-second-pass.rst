=================================
Run 12: Bank Second Pass
=================================

The bank was taken again from run 11's placement, which its inputs left
unchanged, with the hold repair margin lowered from the platform's 20 ps to
10 ps (``flow/iwt_bank/hold.mk``) and fifteen global-route rounds in place of
thirty, with ``make bank-gds`` at 8 threads.

Clock tree and hold buffers
---------------------------

The constraints already hold 10 ps of hold uncertainty, so the flow's own
margin came on top of it. At 10 ps the repair after the tree found fewer
misses and inserted far fewer buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 1687 endpoints with hold violations.
       final |      18 |     183 |            0 |    +4.0% |  10.004 |   0.000 | b1_data[31]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 183 hold buffers.

``make check-cells LEVEL=bank CHECK_STAGE=4_cts`` then read:

====================== ======================= ===================== =======
Figure                 Run 11 (20 ps margin)   Run 12 (10 ps margin) Limit
====================== ======================= ===================== =======
Hold-buffer cells      8,472                   5,327                 \-
Hold-buffer area       10.4% of cell area      6.8% (389.7 um2)      10%
SLVT share             \-                      6.3%                  35%
Starting utilization   56.0%                   56.0%                 56 +/- 2%
====================== ======================= ===================== =======

Global routing
--------------

The stage failed twice before it ended. The flow closes each incremental
route after repair without the stage's ``-allow_congestion`` and with 50
rounds, so the first attempt stopped with ``GRT-0232`` after the repair
of 476 slew misses (961 buffers). With the flag passed on by
``flow/common/incremental_route.tcl``, the second stopped at the stage's
last parasitics estimate with ``EST-0005``, after an incremental route
that changed nothing and a pass of antenna repair, for which the platform
has no diode (``GRT-0246``). The third skipped that antenna pass, and the
hook routes the block again if an estimate still finds no routes.

.. code-block:: text

   Total          1549867        831305           53.64%             4 /  4 / 91
   [INFO RSZ-0094] Found 56 endpoints with setup violations.
       final |       5 |      25 |        0 |      0 |     0 |    -0.0% |    0.019 | ...
   [INFO RSZ-0046] Found 95 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 59 hold buffers.

Setup was met at the slow corner with global-route parasitics, hold was met
to the 10 ps margin, and the first route overflowed at 91 crossings, against
826 in run 11.

Detailed routing, fill and GDS
------------------------------

The detailed router was first run without a bound on its rounds and stood
at 6,363 violations after its second round, with about 25 minutes a round,
so it was stopped and run again bounded to three rounds
(``flow/iwt_bank/detail.mk``). It took 98 minutes at 8 threads:

============================ ==========
Round                        Violations
============================ ==========
first pass                   26,110
round 0                      6,363
round 1                      5,509
round 2                      1,094
============================ ==========

The last round removed four fifths of what was left, so a few more rounds
would likely have cleared most of the rest. The 1,094 stay in the layout
for the sign-off's drc and routing checks. Fill, the final report (3
minutes, extraction included) and the GDS followed. The flow's own final
report, with extracted parasitics in its own mode, read a worst setup slack
of -10.28 ps and a total of -98.6 ps.

The routed bank is shown below, with the router's violation markers (white)
gathered at the ingress corner at the top left and scattered over the
column above the line SRAMs:

.. image:: pictures/bank_routed.png
   :width: 60%

Own checks on the routed bank
-----------------------------

``make check-cells LEVEL=bank`` on ``6_final.odb`` gave an SLVT share of
6.3% (2,773 of 44,065 cells, limit 35%) and hold buffers of 6.8% (5,436
cells, 397.7 of 5,886.6 um2, limit 10%). ``make check-clock-layers
LEVEL=bank`` failed: 10 of the 241 clock nets above the leaf level have more
wire below M5 and M6 than their pins need, the worst ``clknet_leaf_8_clk``
with 37.9 um. The global router gave up the double-spacing rule on some
clock nets to make room (``GRT-0273``), which was not traced to these ten.
The insertion and skew check needs the routed top and was not
run.

Sign-off
--------

The first whole sign-off run of the bank, ``signoff run
signoff/iwt_bank.toml -j 12 --record``, took 12 minutes and wrote its
figures to ``runs/signoff.csv``. Twenty checks passed, among them
equivalence, crossings, clocks, power, the bench through the top, coverage
and mutants (30 of 30 and 20 of 20). The misses are listed in
``signoff/pending``:

=========== ============================================================
Check       Result
=========== ============================================================
gatesim     0 of 24 runs: an assertion of the top's commit unit fires at
            the first edge from the all-ones start, before the reset tree
            has taken ``rst_n`` to the core
routing     27 of 31 rule items, cut spacing and end-of-line keep-out
drc         67 markers on M4 to V5 at the ingress corner
lvs         72 shorts at the ingress corner
slack       setup -19.8 ps in ``func_aged`` at SS, 36 endpoints, worst
            ``cfg_snoop_all`` to ``u_snoop.snoop_done[10]``; hold met
electrical  slew over 80 ps at 882 pins at SS, worst 308 ps
ir          1.77% on VDD and 1.82% on VSS against 0.5%
=========== ============================================================

The routing, drc and lvs misses come from the detailed route that was
stopped after three rounds. The slew misses were not repaired after
detailed routing, and no ECO stage ran. The bank's 0.5% share of the drop
is read with ideal supplies on its 23 M6 pin shapes of each rail, and the
worst point lies at the tag SRAM at the east edge.
