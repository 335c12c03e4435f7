=================================
Run 15: Top on the Widened Cross
=================================

The top's floorplan was redrawn for its real size (run 14): the spine is
150 um high and the channel 20 um wide (``flow/iwt_top/outline.tcl``), and
global placement aims at a density of 0.36 (``flow/iwt_top/place.mk``). The
order unit and its two register files keep a 75 um band at the spine's
middle (``flow/iwt_top/macros.tcl``, ``flow/iwt_top/fence.tcl``), so its
fence is 157.3 by 70.7 um as before. The netlist is run 13's, and the bank's
views are those of the routed bank (run 12). The top was placed, given its
clock tree without repair, routed globally with three overflow rounds and
detailed-routed with one repair round (``make top-gds``).

Placement and global routing
----------------------------

Placement reports, ``make top-timing`` and ``flow/iwt_top/regions.tcl``:

========================= ================ ================
Figure                    Run 13/14        Run 15
========================= ================ ================
spine by channel (um)     75 by 14         150 by 20
die (um)                  268.9 by 324.5   274.9 by 399.6
cross utilization         60.5%            31.8%
standard cells            94,278           98,587
standard-cell area (um2)  13,527.6         13,828.8
placed WNS (ps)           -608.5           -498.5
placed TNS (ps)           -583,410         -375,540
global-route overflow     361,184          13,063
global-route wirelength   1,833,448 um     \-
========================= ================ ================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1224334        609899           49.81%             8 /  0 / 3068
   M3             1634236        914430           55.95%             1 /  9 / 1111
   M4             1246259        530788           42.59%             7 /  0 / 6308
   M5             1212275        444631           36.68%             1 /  6 / 247
   M6              773785        247236           31.95%             5 /  1 / 1437
   M7              781592        106108           13.58%             1 /  4 / 892
   Total          6872481       2853092           41.51%            23 / 20 / 13063

The placed worst path is still inside the order unit (``u_order/read_queue_a``),
from the grant through the 64 queues' next-state select.

With propagated clocks and no repair the flow read -727.9 ps after the
tree (TNS -1,153,360 ps) and -1,101.2 ps after global routing (TNS
-8,293,280 ps). These are the flow's own figures before any setup repair,
which the top does not run (run 13).

Detailed routing
----------------

The initial route and one repair round took 93 minutes on eight threads
and 29.7 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 89299.
   [INFO DRT-0199]   Number of violations = 50701.

The layout therefore goes to GDS and sign-off with 50,701 routing
violations, as a first full pass.

Sign-off
--------

The whole sign-off of the routed top ran from the commit that built it
(``signoff run signoff/iwt_top.toml --record -j 4``), with the bank's views
and GDS of run 12. A first attempt at eight jobs was stopped by the machine's
memory (exit 137) beside a bank ECO run, and the second ran alone at four.
Its drc, rtl and mutants checks had not finished after 88 minutes, when the
run was stopped to land the work, so their results are missing from this
pass; the first attempt had passed mutants (2 of 2 items) before it was
stopped. Every other check finished. The checks that failed, and why:

============ ==================================================================
Check        Result
============ ==================================================================
gatesim      0 of 24: the bank buffer's collision check fires from every start,
             because this RTL guards its checks with the reset alone; the
             current RTL waits for a sampled reset, and the bank's own
             gatesim passes with it
equiv        32 bank scan inputs differ from the synthesized netlist, because
             the flow stitches each top chain through one chain of each bank
             after synthesis
lvs          1,563 shorts, VDD to VSS among them, from the routing violations
ir           static drop 2.18% on VDD and 2.32% on VSS against 1.5%, at the
             banks ``u_bank1`` and ``u_bank2``
electrical   slew over 80 ps at 10,699 pins at SS, worst 580 ps at
             ``scan_out[7]``; the top runs no repair after placement
slack        setup -728.0 ps in ``func_aged`` at SS (2,555 of 30,937
             endpoints), from the flip broadcast into ``u_order/read_queue_a``;
             hold -397.0 ps (3,455 endpoints), from the event counters into
             ``u_config.cfg_rdata``
clocks       clock slew over 50 ps at 17 pins at TT (137.2 ps at
             ``u_order/in_flight[15]``), port skew 105.5 ps at the clock
             divider's phase register against 55.6 ps
routing      38 of 42 rule items, from the 50,701 routing violations
============ ==================================================================

Own checks on the routed top
----------------------------

===================================== ====================================== ======
Check                                 Figure                                 Result
===================================== ====================================== ======
``make check-cells LEVEL=top``        SLVT 14.4% of 102,023 cells            pass
                                      hold buffers 0.0% (no hold repair)     pass
                                      starting utilization 22.6%, target 40% fail
``make check-clock-layers LEVEL=top`` 42 of 372 nets above the leaf below    fail
                                      M6 and M7
``make check-flat-timing``            aged worst setup -728.0 ps and hold    fail
                                      -396.8 ps (``func_aged`` slow), and in
                                      every mode 4 port nets (``cfg_wstrb``)
                                      without parasitics
``make check-clock-insertion``        ``clk`` at SS 626.3 to 963.3 ps over   fail
                                      37,548 sinks (skew 337.0 ps), banks
                                      166 to 173 ps each; ``cfg_clk`` at SS
                                      1,281.4 to 1,462.1 ps
===================================== ====================================== ======

The flat timing of both netlists with their parasitics agrees with the
top's sign-off to the tenth of a picosecond in setup and to 0.2 ps in hold.
The starting utilization target of 40% belongs to the first cross; none has
been derived for the widened one.
