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
