===================================
Run 31: Top, Tree Stage and Routing
===================================

Run 30's placed top (run 26's RTL, the register files at the order
unit's fence ends, the routed bank's views) was taken on through the tree
stage and routing in the main build folder (``make top-cts top-grt
top-route top-final top-gds``, four threads up to the tree, eight for
routing). Two causes of run 30's stalled tree stage were fixed first.

Lockup latches after the banks
------------------------------

Run 30's hold repair started and stayed on ``scan_lockup_3_128/D``, the
latch behind bank 0's ``scan_out[3]``. The stitching hangs that latch on
the net of the bank's clock pin, which before the tree is the root net.
The tree builder then puts the banks on its macro tree, early by their own
insertion delay, and the latches, like any register, on the register tree,
so each latch closed about the median register arrival while the flops
inside its bank had launched a bank delay earlier. After the tree, the
stage now moves the 32 latches behind the banks' scan outputs onto the net
that drives their bank's clock pin (``flow/iwt_top/bank_lockups.tcl``):

.. code-block:: text

   [INFO FLW-0993] scan_lockup_3_128/CLK moved from clknet_leaf_208_clk_regs to clknet_leaf_0_clk
   [INFO FLW-0994] 32 lockup latches after bank scan outputs on their banks' clock nets

No lockup latch is among the hold misses after that. The first attempt
stopped in the repair on stale parasitics of the moved pins (EST-0104),
so the parasitics are estimated again after the move.

Bounded hold repair
-------------------

Unbounded, the hold repair took the total from -150.3 ns to -4.4 ns in
4,880 iterations and then gained about 10 ps a minute, on endpoints that
also miss setup and on ``rst_n``'s first register, which it could not
move from -37.5 ps. The repair now stops once its buffers reach 7% of the
cells. The resizer ends that bound with an error (RSZ-0060), which the
stage reports as a warning and goes on:

.. code-block:: text

    final |       5 |    7624 |            0 |    +0.7% | -37.504 | -3994.022 | u_reset_tree.rst_n_port$_DFF_P_/D
   [INFO RSZ-0032] Inserted 7624 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0995] hold repair stopped at 7% of the cells in hold buffers

The tree stage took 58 minutes.

============================== ================ ================
Figure (tree stage)            Run 30           Run 31
============================== ================ ================
cfg_clk median from clk's      6.2 ps           6.2 ps
setup repair start             -368.1 ps        -378.8 ps
setup repair end (two passes)  -228.7 ps        -302.8 ps
hold repair start, worst       -116.8 ps        -90.2 ps
hold repair start, total       -180.6 ns        -150.3 ns
hold repair end, worst         -91.5 ps         -37.5 ps
hold repair end, total         -5.0 ns          -4.0 ns
hold buffers                   7,889 (running)  7,624
============================== ================ ================

The hold figures are the flow's, with both corners in one session and its
10 ps margin. Timed alone at the fast corner in ``func``, as sign-off
times it, the tree-stage database reads worse: -56.6 ps at ``rst_n``'s
first register, whose input budget hangs on a register 94 ps earlier in
the tree, about -25 ps at the commit unit's data registers fed by the
banks, and -100.5 ps on ``u_config.cfg_rdata`` in the clk to cfg_clk
crossing, which the flow's hold repair leaves out. So the crossings'
exclusion hides real misses at this tree, not only the two-corner
artefact for which it was written.

Global route
------------

Global routing (twenty rounds to remove overflow, no repair after it)
took 66 minutes and ended with 1,586 overflows, against the 372 of the
placed top alone (run 30). Most of the growth is on M6 and M7, the layers
to which the clock nets are held, where the tree's trunks and the 7,624
hold buffers meet at the centre of the cross:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1221127        646094           52.91%             8 /  0 / 228
   M3             1629868        979319           60.09%             1 /  4 / 142
   M4             1243180        548785           44.14%             9 /  0 / 221
   M5             1208878        521627           43.15%             1 /  3 / 51
   M6              770734        248232           32.21%             5 /  1 / 394
   M7              780292        120996           15.51%             1 /  3 / 550
   Total          6854079       3065053           44.72%            25 / 11 / 1586

The detailed route was started on this global route, although it
overflows and setup misses by 302.8 ps, as the first complete pass of
the current floorplan through routing, to show what the router, LVS and
the power grid make of it.

Detailed route
--------------

The detailed router's first pass took 47.6 minutes and 31.5 GB at eight
threads and left 71,553 violations, more than the 50,701 that run 15 left
after a round of repair on its overflowed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 71553.
   [INFO DRT-0267] cpu time = 05:58:12, elapsed time = 00:47:36, memory = 28441.74 (MB), peak = 31482.80 (MB)

The run was stopped there, in its first repair round, because the three
rounds, the final report and a sign-off of the top could not end within
the working session. No routed database of run 31 exists. A route of
this floorplan needs the overflow at the channel mouths and on the clock
layers removed first.
