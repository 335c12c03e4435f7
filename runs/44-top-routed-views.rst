====================================
Run 44: Top on the Routed Bank Views
====================================

Run 43 built the top on the bank's tree-stage views, so its sign-off
failed the macros check: the layout's bank LEF was not the routed bank's.
Run 44 builds the top again from synthesis on the views of run 41's
routed and rerouted bank (``make top-gds``, the flow's default
``BANK_VIEWS``), with two repair rounds of the detailed router in place
of none.

Power grid on the routed bank's LEF
-----------------------------------

The first start stopped in the power grid:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (273.4510, 1.0710) - (273.8340, 126.3210) on M6 for nets: VDD
   [WARNING PDN-0178] Remaining channel (273.4510, 271.8330) - (273.8340, 398.5290) on M6 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The routed bank's LEF obstructs M1 to M6 from 0.085 um to 125.891 um of
its 126.36 um width, where the tree-stage LEF began at 1.08 um and ended
at 125.28 um. The east banks stand against the core's east edge
(147.456 um plus the bank's width, 273.816 um, against the core's
273.834 um), so the core grid found a sliver of 0.49 um between the
obstruction and the core's edge, too narrow for its M6 pair. The bank's
macro grid now has a halo of 1.08 um (``flow/iwt_top/pdn.tcl``), which
keeps the core grid out of that band. Halos of 0.05 and 0.1 um left the
same channel, shifted by the halo; 0.6 and 1.08 um cleared it. A count of
the supply shapes over bank 0 found the same M7 to M9 straps and vias as
run 43's grid. Two M7 VDD straps at x = 273.088 um, along the east banks'
outer edge, are no longer drawn; they overlap none of the banks' M6 supply
pins, which end at 272.736 um.

Flow
----

=============================== ============ ============
Figure                          Run 43       Run 44
=============================== ============ ============
bank views                      tree stage   routed
placed WNS (ps)                 -9.3         -51.4
placed TNS (ps)                 -9           -61
hold buffers at the tree        5,378        5,384
clk median arrival (ps)         854.4        830.2
worst hold after the tree (ps)  -59.2        -57.8
hold after the tree, total (ns) -40.0        -36.6
global-route overflows          2,476        2,517
global route (min)              43.9         44.6
first detailed route            69,520       66,666
after repair round 1            \-           24,856
after repair round 2            \-           22,841
detailed route (min)            31.1         69.1
detailed route peak (GB)        32.2         34.2
flow final WNS (ps)             -567.3       -560.5
flow final TNS (ns)             -227.3       -269.1
flow final hold (ps)            -415.7       -335.7
=============================== ============ ============

The placed worst path now runs from the flip sequencer's state into the
configuration unit's page registers (clk into cfg_clk). The detailed
router ran on ten threads. Its two repair rounds took the first route's
66,666 violations to 22,841, about as run 37's one round on a similar
global route (64,739 to 23,465). The remaining violations lie over the
order unit's fence in the middle of the spine, where the picture
``runs/pictures/top_run44.png`` (the flow's own view of the final
database) shows them as white crosses:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22841.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    815      0    587      0     62      0     41      0
   EOL                  0    857      0    692      0    690      0    189      0     30      0      6
   Metal Spacing      106    503      0   2027      0    521      0    154      0     32      0      8
   Short                0   1748    113    951     29   1197     36    214      4    128      4      8
   eolKeepOut           0   3666      0   2279      0   3707      0    956      0    151      0     18

Whole sign-off
--------------

``signoff run signoff/iwt_top.toml --record -j 14`` (signoff 1.6d, 49
minutes) read the bank's whole run of run 41 on the GDS that the top
merges, and ended ``SIGNOFF FAIL``: 18 checks passed, and macros failed
only because its pending row from run 43 had nothing left to cover:

.. code-block:: text

   FAIL  macros       11 of 12 items passed, 674 s
         fail pending/*: nothing fails under the pending row iwt_top:macros: remove the row

The row was removed and the other top rows rewritten from this run, and
the whole run was made again with the same command (50 minutes). Every
figure came out the same, the record check wrote the same 23 figures,
and the run ended as the top's first ``SIGNOFF OPEN``:

.. code-block:: text

   PASS  macros       11 of 11 items passed, 580 s
   SIGNOFF OPEN iwt_top (not signed off): 19 passed; open: equiv, rtl, routing, ir, drc, lvs,
   slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

============ ======== =========================================================
Check        Result   Run 44
============ ======== =========================================================
macros       pass     the layout's bank LEF is the routed bank's
levels       open     the bank's own run on that GDS ends OPEN (run 41); run
                      43's top run had found no bank run at all
slack        open     setup -560.5 ps in ``func_aged`` at SS (1,482 of
                      31,677 endpoints), from the link file ``u_links_low``
                      into ``succ_ready``; outputs -231.4 ps at ``cmt_be``;
                      hold -213.2 ps at SS, ``cmt_ready`` into
                      ``u_commit.read_slot``, and -156.1 ps at FF in the
                      order unit's scan paths
clocks       open     clock slew 466.5 ps at ``scan_lockup_0_23/CLK`` (49
                      pins at TT); port skew 197.7 ps against 55.6 ps at
                      ``u_commit.read_slot[5]``
electrical   open     slew over 80 ps at 10,898 pins at SS, worst 1.737 ns
                      at ``scan_out[1]``
routing      open     36 of 40 rule items, 26,540 markers, 4,467 shorts; no
                      net open
drc          open     15 of 18 rule items, 4,583 markers in 224 of 1,120
                      windows; 1,755 of them are M4.W.3 width markers in rows
                      inside the banks' outlines, not traced
lvs          open     1,547 shorts (4,495 in run 43)
ir           open     2.15% on ``VDD`` at ``u_bank1`` and 2.29% on ``VSS``
                      at ``u_bank2`` against 1.5%
rtl, equiv   open     the 32 bank scan inputs, as in run 43
============ ======== =========================================================

The drop now peaks inside the banks. This run counts each bank at the
42.87 mW of its own run, where run 43, which found no bank run, took only
what the bank's Liberty states, and peaked at the order unit's register
file (1.75% and 2.14%).

The M4.W.3 markers (M4 width an even multiple of its minimum) stand in
rows, such as 702 between x = 260 and 273 um along y = 24.9 um in
``u_bank1``, and others in ``u_bank0`` and the north banks. They lie in
the banks' outlines, which the bank's own drc windows (run 41) did not
flag. Whether they come from the bank's GDS or from the top's shapes over
the banks was not traced.

Own checks
----------

``make check-flat-timing CHECK_JOBS=2``, ``make check-clock-insertion
CHECK_JOBS=3`` and ``make check-cells check-clock-layers LEVEL=top`` ran
on the routed top with run 41's bank.

====================== ================================================ ======
Figure                 Run 44                                           Result
====================== ================================================ ======
flat timing, aged      setup -560.5 ps, hold -218.4 ps (``func_aged``,  fail
                       SS); every mode misses hold
clk insertion, skew    1,138.3 ps and 669.7 ps at SS (694.0 ps and      fail
                       424.7 ps at FF), earliest ``scan_lockup_7_322``,
                       latest ``scan_lockup_4_200``
cfg_clk insertion      941.7 ps at SS, skew 122.9 ps                    fail
SLVT share             15.3% (16,343 of 106,758 cells)                  pass
hold buffers           2.6% (5,384 cells, 392.6 of 15,235.3 um2)        pass
starting utilization   22.8% against 40%                                fail
clock layers           29 nets above the leaf level below M6 and M7,    fail
                       worst ``clknet_leaf_1_clk`` with 418.1 um
====================== ================================================ ======

The flat timing check had also failed every mode on the four
``cfg_wstrb`` inputs, which it took for driven nets without parasitics.
The configuration unit reads no write strobe (the RTL waives the unused
port), so those input ports reach no cell, get no wire and have no net in
the SPEF. The check looked each unannotated name up as a cell pin only,
and counted every port it could not find. It now looks an input port up
as a port and counts it only if its net reaches a cell input or an output
port, and a driver pin's net now counts an output port as a load too. Its
tests add a small top with an unread input (passes) and the small top's
SPEF without the read input ``din`` (fails with "1 driven nets without
parasitics, e.g. din"). Run again on this top with the change
(``CHECK_JOBS=4``), it fails every mode on slack alone, with the same
figures.
