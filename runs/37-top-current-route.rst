=======================================
Run 37: Top, Current RTL Routed to GDS
=======================================

Run 36's placed top (the current RTL, run 28's routed bank views) was
taken through the tree stage, global and detailed routing, the final
report and GDS in run 36's build folder (``make top-gds`` with run 36's
``3_place.odb`` kept, four threads up to the tree, eight for routing,
commits 26f5a6a and 7375326 for the flow), as the first full pass of the
current RTL, however dirty, within one working session.

Tree stage
----------

Two attempts were stopped before the one that finished. With two setup
passes (the setting of run 36), the first pass took the worst 53
endpoints from -149.9 ps to -115.0 ps in about 25 minutes, with the total
only 3% lower (-22,345 to -21,657 ps), and the second gained 0.7 ps in the
next 15 minutes. Most of the loss from placement lies in clock skew at the
order unit's pick (run 36), which resizing does not recover, so the tree
stage now runs no setup repair (``TOP_TREE_REPAIR_PASSES = 0``).

The second attempt ran hold repair alone with its bound at 7% of the
cells. It took the total from -259.5 ns over 5,797 endpoints to -28.6 ns
with 4,785 buffers in about 15 minutes, and then gained about 120 ps a
minute (5,237 buffers and -20.8 ns after 28 minutes). Its worst endpoint
never moved:

.. code-block:: text

        0 |       0 |       0 |            0 |    +0.0% | -178.138 | -259477.938 | u_clock_divider.phase$_DFF_P_/D
     3200 |       1 |    4785 |            0 |    +0.4% | -178.138 | -28631.637 | u_clock_divider.phase$_DFF_P_/D
     4340 |       2 |    5237 |            0 |    +0.5% | -178.138 | -20848.859 | u_clock_divider.phase$_DFF_P_/D

That endpoint is the divider's phase register, whose D is the
``cfg_phase`` input: the constraints give that input 0 to 890 ps of the
1,111 ps period, so the path into the register must be at least the
register's clock latency long and at most 221 ps more, and the repair put
no buffer on it.

The bound was lowered to 4% of the cells for the third attempt, meant to
stop at that knee. The share counts every instance, so it stopped at
4,208 buffers and -45.6 ns, short of the knee:

.. code-block:: text

    final |       1 |    4208 |            0 |    +0.4% | -178.138 | -45624.676 | u_clock_divider.phase$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4208 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0995] hold repair stopped at 4% of the cells in hold buffers

The tree itself was built in 66 seconds, and the whole stage took 23
minutes. ``cfg_clk``'s gate was hung on ``clknet_2_1_0_clk_regs``, 17.4
ps from ``clk``'s median register arrival, which the flow read as
830.1 ps: the tree is far over the 595 ps of insertion delay that the
plan allows ``clk`` across both levels.

.. code-block:: text

   [INFO FLW-0984] clk registers' median arrival 830.1 ps, cfg_clk tree below the gate 107.1 ps, gate clock due at 723.0 ps
   [INFO FLW-0986] u_clock_divider.u_gate.u_icg/CLK on clknet_2_1_0_clk_regs, cfg_clk median 17.4 ps from clk's

Global route
------------

Twenty rounds took 53 minutes and left 1,554 overflows, as run 31 left
1,586 on run 26's RTL, with the same layout: most on the clock layers M6
and M7, and by position at the channel's two mouths, where its routes
turn into the spine beside the banks' port edges.

.. code-block:: text

   M2             1220112        641866           52.61%             7 /  0 / 170
   M3             1630605        982783           60.27%             0 /  4 / 157
   M4             1243882        554610           44.59%             6 /  0 / 141
   M5             1209054        525644           43.48%             0 /  3 / 65
   M6              770734        255191           33.11%             5 /  1 / 370
   M7              780292        115438           14.79%             1 /  5 / 651
   Total          6854679       3075532           44.87%            19 / 13 / 1554

The flow's metrics on the global route's estimates, with both corners
loaded and the ``clk`` and ``cfg_clk`` crossings included, read setup
-311.4 ps (TNS -114.9 ns), hold -363.4 ps (TNS -58.8 ns) and 7,058 slew
misses.

Detailed route
--------------

The router's setting counts its last iteration from 0, so the value 1
gave its first route and one repair round. The first route took 46.5
minutes on eight threads (31.0 GB at its peak), about as long as run 31's,
and left 64,739 violations against run 31's 71,553:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 64739.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1174      0    639      0    201      0    334      0
   EOL                  0   3041      0   1597      0    921      0    171      0     20      0     17
   Metal Spacing      528   1802      0   4038      0   1017      0    155      0    120      0     29
   Recheck             21   3924      0   3768      0   1564      0    699      0    268      0     51
   Short                0   6830    393   3061     74   1847     71    514     64    692     29    206
   eolKeepOut           0  14022      0   5127      0   4626      0    882      0    142      0     60
   [INFO DRT-0267] cpu time = 05:50:34, elapsed time = 00:46:29, memory = 28104.14 (MB), peak = 31048.02 (MB)

The repair round took 57 minutes and left 23,465 violations, under half
of run 15's 50,701 after its one repair round; the whole detailed-route
step took 1 h 56 min and 33.6 GB at its peak:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23465.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      3      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    694      0    477      0     60      0     55      0
   EOL                  0   1041      0    759      0    600      0    134      0     18      0      7
   Metal Spacing      217    524      0   2446      0    516      0    106      0     26      0      9
   Recheck              6    218      0    162      0     19      0      0      0      0      0      0
   Short                0   1831    134   1255     28   1019     25    188      3     78      1      5
   eolKeepOut           0   4428      0   2439      0   3139      0    675      0     99      0     21

Final report and GDS
--------------------

The flow's final report, on its own extraction with both corners
loaded, read setup -402.2 ps (TNS -165.9 ns) and hold -381.9 ps (TNS
-50.8 ns, the ``clk`` and ``cfg_clk`` crossings included), 10,837 slew
misses, and 109,374 standard cells of 15,086.6 um2. The GDS was merged
with run 28's bank GDS. ``runs/pictures/top_run37.png`` shows the routed
top with its fill.

Sign-off
--------

The sign-off command ran on this layout from a scratch checkout of the
repository whose ``build`` folder names run 37's top and run 28's bank,
in groups, each in a folder of its own, so that the groups ran side by
side (``signoff run signoff/iwt_top.toml --only GROUP``): the function
checks before routing (design, bench, coverage and mutants, which read
only the RTL and bench), then logic with gatesim, timing, layout with
the project checks, and the decks. Every group is therefore a partial
run, and this is no whole sign-off run.

============ ======== ===================================================
Check        Result   Figure
============ ======== ===================================================
lock         pass     the project's copies equal the locked files
design       pass     14 of 14 items
bench        pass     15 of 15 runs
coverage     pass     1,011 of 1,011 lines, 327 of 327 branches
mutants      pass     27 of 30 and 20 of 20 caught
gatesim      pass     24 of 24 gate-level runs; the check failed only
                      on the stale pending row of run 15, now removed
size         pass     54,629 cells at synthesis
equiv        open     32 bank scan inputs, stitched after synthesis
rtl          fail     845 of 13,940 registers' next states and 62 bank
                      inputs not proved equal to the RTL; 341 RTL and
                      645 netlist registers without a partner; outputs
                      726 of 726 proved
structure    pass     7 of 7 items
crossings    pass     4 of 4 items
frozen       n/a      nothing frozen
placement    pass     4 of 4 items
macros       pass     11 of 11 items
grid         pass     7 of 7 items
routing      open     37 of 39 rule items fail, 4,035 shorts among them;
                      no net open
antenna      n/a      the kit has no antenna rules
power        pass     3 of 3 items
ir           open     2.01% on VDD and 1.89% on VSS against 1.5%, at the
                      register file ``u_order/u_links_high``
drc          not run  stopped at landing after 105 of its 224 windows,
                      with no result
lvs          open     1,581 shorts, ``VDD`` to ``VSS`` among them
corners      pass     17 of 17 items
parasitics   pass     3 of 3 items
slack        open     setup -402.2 ps at SS in ``func_aged`` (1,537 of
                      31,667 endpoints), outputs -138.1 ps at
                      ``cmt_data``; hold -192.3 ps at SS, -136.9 ps at FF
                      (1,624 endpoints), worst on ``cfg_phase``
electrical   open     slew over 80 ps at 10,837 pins at SS, worst 1.349 ns
                      at ``scan_out[0]``
clocks       open     clock slew 366.2 ps at ``scan_lockup_0_15/CLK``
                      (34 pins over 50 ps at TT); port skew 104.0 ps
                      against 55.6 ps at ``u_commit.read_slot[5]``
sdc          pass     42 of 42 items
constrained  pass     33 of 33 items
exceptions   pass     3 of 3 items
rebuilt      n/a      no view listed
levels       fail     no whole run of the bank has judged its GDS
goals        error    its bench figures come from the bench, which ran in
                      another group, so the split run could not judge it
faults       n/a      none listed
record       error    ``runs/signoff.csv`` has no row for the top
============ ======== ===================================================

The logic check against the RTL fails on register correspondence in the
order unit (``u_order.rotate_mask``, ``candidate_queue``,
``candidate_onehot``, ``node_ready`` and others among the 2,021 points
not proved), while every output is proved equal and the gate-level runs
pass; the cause is not yet traced. The worst hold path, on ``cfg_phase``
into the divider's phase register, is the tree stage's unmoved endpoint.
The worst clock slew lies on the net that feeds the banks' clock pins and
the lockup latches behind them, which also heads the clock-layer check.

Own checks
----------

Run on run 37's top and run 28's bank, outside make (the scripts of
``make signoff-checks``, with the paths of run 37's build folder):

===================================== ====================================== ======
Check                                 Figure                                 Result
===================================== ====================================== ======
``scripts/check_cells.py``            SLVT 16.0% of 103,148 cells            pass
                                      hold buffers 2.1% (4,208, 306.8 um2)   pass
                                      starting utilization 22.5% (40 +/- 2)  fail
``scripts/check_clocks.py layers``    49 of 391 nets above the leaf below    fail
                                      M6 and M7, worst ``clknet_leaf_1_clk``
                                      (392.6 um)
``scripts/check_clocks.py insertion`` ``clk`` 1,030.0 ps insertion, 563.9 ps fail
                                      skew at SS; ``cfg_clk`` 928.1 ps
``scripts/flat_timing.py``            ``func_aged`` SS setup -402.2 ps, hold fail
                                      -201.7 ps; every mode misses hold
``scripts/scan_shift.py``             8 of 8 chains shift through both       pass
                                      levels, 64 bits compared in each
===================================== ====================================== ======

Flat timing also reports the four unread ``cfg_wstrb`` inputs as driven
nets without parasitics in every session, which alone would fail it.
