===================================
Run 43: Top, Arrays Kept by Element
===================================

The top's logic check (run 37) left 341 of the order unit's RTL registers
without a partner. The front end turns the unit's unpacked arrays into
memories, and Yosys's memory passes then merge the reads of the 32
queues into wide ports: ``head_node`` becomes 2 words of 256 bits, and
``succ_node`` and ``last_ticket`` likewise. The memory mapper names each
flop after its widened word, so the flop that holds ``head_node[32][0]``
is called ``head_node[1][0]``, and the check pairs it with the RTL's
queue 1. The check ran at three stages of run 42's netlist:

========================== =================================================
Database                   rtl check
========================== =================================================
``1_synth.odb``            pass, 14,415 of 14,415 registers proved
``2_floorplan.odb``        pass
``3_4_place_resized.odb``  fail, 842 of 13,937 registers, 64 bank inputs;
                           345 RTL and 656 netlist registers without a partner
========================== =================================================

Up to the floorplan the check's matching by behaviour undoes the wrong
pairs. After scan stitching and repair it can no longer sort them out.
Top synthesis now maps the memories to flops element by element before
any widening (``SYNTH_CANONICALIZE_TCL``, ``flow/iwt_top/canonicalize.tcl``).
The synthesized top grew from about 49,900 to 51,572 logic cells, within
sign-off's 54,000.

Placement
---------

The netlist of this synthesis was placed without the slew and load
margins of run 42, on the bank's tree-stage views of run 41. The placement
ran in a build folder of its own at three threads, from the same flow
files as commit 17bf123, and its databases were taken over into the
product's build folder. The tree, routes and GDS followed there (``make
top-gds TOP_DETAIL_ROUNDS=0 BANK_VIEWS=build/flow-bank/abstract-cts``,
four threads for the tree, eight for routing). The logic check on the
placed database (``--only rtl``) now pairs every register of the order
unit:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 275 s
         error registers: 495 of 14436 registers' next states are undecided,
               with differences elsewhere: u_ingress.alloc_bank[0], ...
         fail macros: 32 of 3152 macro inputs differ from the RTL: u_bank3/scan_in[0], ...
         note: 356 registers of the final netlist have no partner: scan_lockup_0_0, ...

The 356 registers without a partner are the scan lockup latches that the
flow adds. The 32 bank inputs are the banks' scan inputs, which the flow
stitches after synthesis, and the 495 undecided registers of the ingress
unit lie behind them.

Tree, routes and GDS
--------------------

================================ ============ ============ ============
Figure                           Run 37       Run 42       Run 43
================================ ============ ============ ============
placed WNS (ps)                  -33.8        -214.2       -9.3
hold buffers at the tree         4,208        5,694        5,378
hold after the tree, total (ns)  -45.6        -25.8        -40.0
worst hold after the tree (ps)   -178.1       -195.1       -59.2
clk median arrival (ps)          830.1        849.3        854.4
global-route overflows           1,554        34,205       2,476
global route (min)               53           61.5         43.9
first detailed route             64,739       \-           69,520
repair rounds                    1            \-           0
violations left                  23,465       \-           69,520
detailed route (min)             116          \-           31.1
standard cells, routed           \-           \-           112,893
standard-cell area, routed (um2) 15,087       \-           15,408.1
================================ ============ ============ ============

The worst hold endpoint after the tree moved from the divider's phase
register behind ``cfg_phase`` to the ingress unit's data registers, since
the tree builder hung cfg_clk's gate on a net 1.5 ps from clk's median
(``clknet_2_0_0_clk_regs``). The global route's overflows are back near
run 37's, not below them, so the bank's corner pins (run 41) did not
remove the overflow at the channel's mouths:

.. code-block:: text

   M2             1258214        654286           52.00%             6 /  0 / 489
   M3             1678364        991787           59.09%             0 / 10 / 451
   M4             1276011        570993           44.75%             6 /  0 / 500
   M5             1239989        552459           44.55%             0 /  4 / 204
   M6              792663        254596           32.12%             4 /  1 / 542
   M7              801875        125736           15.68%             1 /  4 / 290
   Total          7047116       3149857           46.89%            17 / 19 / 2476

The detailed router ran its first route only, so that the GDS and a whole
sign-off run fit the working session. It left 69,520 violations, which
``runs/pictures/top_run43.png`` shows as white crosses over the spine
and the channel (the flow's own picture of the final database). The
flow's final report, with both corners loaded, reads setup -567.3 ps
(TNS -227.3 ns) and hold -415.7 ps.

Whole sign-off
--------------

``signoff run signoff/iwt_top.toml --record -j 10`` (signoff 1.6d) was the
top's first whole run. It took 58 minutes beside the bank's own run and
ended ``SIGNOFF FAIL``: 18 checks passed, and the record check wrote 23
figures to ``runs/signoff.csv``. It failed on macros and drc, whose rows
were not yet in ``signoff/pending``, and on the stale record row, which
this run resolved.

.. code-block:: text

   FAIL  macros       10 of 11 items passed, 848 s
   OPEN  slack        50 of 72 items passed, 1103 s
   OPEN  rtl          4 of 6 items passed, 1930 s
   FAIL  drc          3 of 26 items passed, 2510 s
   OPEN  routing      4 of 44 items passed, 3410 s
   SIGNOFF FAIL iwt_top (not signed off): 18 passed; failed: macros, drc, record;
   open: equiv, rtl, routing, ir, lvs, slack, clocks, electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults

============ ======== ========================================================
Check        Result   Run 43
============ ======== ========================================================
slack        open     setup -567.3 ps in ``func_aged`` at SS (1,407 of 31,677
                      endpoints), from the link file ``u_links_low`` into
                      ``succ_ready``; outputs -192.7 ps at ``cmt_data``; hold
                      -194.2 ps at SS, ``cmt_ready`` into
                      ``u_commit.read_slot``
electrical   open     slew over 80 ps at 11,091 pins at SS, worst 1.119 ns at
                      ``scan_out[6]``
clocks       open     clock slew 411.4 ps at ``scan_lockup_6_288/CLK``; port
                      skew 162.3 ps against 55.6 ps at ``u_commit.read_slot``
routing      open     40 of 44 rule items, 69,214 markers, 14,630 shorts; no
                      net open
drc          fail     23 of 26 rule items, 6,645 markers in 224 of 1,120
                      windows
lvs          open     4,495 shorts, ``VDD`` to ``VSS`` among them
ir           open     1.75% on ``VDD`` and 2.14% on ``VSS`` against 1.5%, at
                      ``u_order/u_links_high``
rtl          open     every order-unit register paired; 32 bank scan inputs
                      differ and 495 ingress registers behind them undecided
equiv        open     the same 32 bank scan inputs
macros       fail     the layout's bank LEF is the tree-stage one
levels       open     no run of the bank read as judging its GDS, cause not
                      traced
gatesim      pass     24 of 24 gate-level runs
mutants      pass     2 of 2 items
============ ======== ========================================================

Own checks
----------

The project's checks ran on the routed top with run 41's routed bank
(``make check-flat-timing check-clock-insertion CHECK_JOBS=3``, ``make
check-cells check-clock-layers LEVEL=top``). Each failed but the SLVT
share and the hold-buffer area.

====================== ================================================ ======
Figure                 Run 43                                           Result
====================== ================================================ ======
flat timing, aged      setup -567.3 ps, hold -210.4 ps (``func_aged``,  fail
                       SS); every mode misses hold; the four
                       ``cfg_wstrb`` input nets have no parasitics
clk insertion, skew    1,127.9 ps and 660.5 ps at SS (673.6 ps and      fail
                       396.0 ps at FF)
cfg_clk insertion      1,106.5 ps at SS, skew 135.4 ps                  fail
clock layers           30 nets above the leaf level below M6 and M7,    fail
                       worst ``clknet_leaf_1_clk`` with 255.1 um
SLVT share             15.4% (16,429 of 106,667 cells)                  pass
hold buffers           2.6% (5,378 cells, 392.1 of 15,226.5 um2)        pass
starting utilization   22.8% against 40%                                fail
====================== ================================================ ======

The flat timing check also finds the four ``cfg_wstrb`` input nets
without parasitics in the top's SPEF and fails every mode on that ground
as well as on slack. Why those nets have no parasitics was not traced.
