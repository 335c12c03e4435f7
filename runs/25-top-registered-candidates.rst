=========================================
Run 25: Top Placed, Registered Candidates
=========================================

The top was synthesized and placed from commit 5ab0169, in which each
queue's candidate bit is a register loaded with the pickers' one-hots,
against run 19's routed bank views (``make top-place top-timing``, four
threads). Sign-off's size check counts 52,243 logic cells (limit 54,000).
The machine was replaced while the tree stage ran, and its build folder
went with it: the figures below are those read from the reports while
the run stood, and no picture of this placement was kept.

============================= ================ ================
Figure                        Run 24           Run 25
============================= ================ ================
top logic cells, synthesis    53,787           52,243
placed WNS (ps)               -122.1           -166.9
placed TNS (ps)               -1,829           -19,367
placed hold (ps)              +19.1            +18.4
global-route overflow         \-               12,570
============================= ================ ================

The placement's own setup repair began at -342.6 ps and stood at
-244.5 ps from its 442nd iteration to past its 970th. The placed misses
(slow corner, ``func_aged``) fall into these families:

=================================================== =========
Family (start to end)                                Worst (ps)
=================================================== =========
``ready_entry_r`` to ``candidate_queue``              -166.9
``head_node`` to ``candidate_valid``                  -135
``candidate_any`` to ``candidate_queue``              -118.6
``updating`` to ``rotate_mask``                       -88
``u_links_low`` read data to ``succ_ready``           -77
``cmt_ready`` port to the commit registers            -66
=================================================== =========

The first family is the event compare: each bank's ``ready_entry_r``
drives the head compare of all 64 queues across the order unit, about
320 ps of fan-out before the compare starts. ``cmt_ready`` has an input
budget of 555 ps and 600 loads.

Congestion
----------

A global route of the placed database alone (outside the flow, for its
congestion map) overflowed by 12,570: 6,148 on M4, 2,821 on M2 and
2,339 on M6, and 3,788 of the 4,080 marked tiles are horizontal. The
hot spots lie over the two link register files (obstructions on M1 to
M4, 8.36 by 33.6 um): about 4,600 over ``u_links_low`` and 4,500 over
``u_links_high`` and the column above it, with smaller spots at the
mouths of the channels beside the banks. The order unit's fence spans
exactly the band of the register files, so every horizontal M2 and M4
track across the unit is halved at each register-file column.

Tree stage
----------

The tree stage was started on this placement. cfg_clk's gate was hung
on the clk tree after the tree was built (``flow/iwt_top/divider_clock.tcl``):
the clk registers' median arrival read 842.8 ps and the chosen tap lay
30.5 ps off its target, and the tree took 63 delay buffers in place of
run 24's 90. Setup repair went from -282.0 ps to -194.2 ps in 301
iterations, led first by an ingress slot's clock-gate enable and then by
bank 3's ``candidate_queue`` register. Hold repair found 7,517
violating endpoints, the worst -359.9 ps at ``u_counters/clear_prev``
(cfg_clk to clk) and then -308.6 ps at ``u_config/cfg_rdata[2]`` (clk to
cfg_clk), and had put in about 6,342 hold buffers after 3,200 iterations
when the machine was replaced.

Diagnosis and what followed
---------------------------

- The event compare gets copies of its registers, one for each group of
  16 queues (the next RTL change, run 26).
- The fence may span the spine between the banks in place of the band of
  the register files (``TOP_FENCE_BAND``), tried in run 27.
- With both corners in one session, cfg_clk's fast-corner latency takes
  the slow corner's delay up to its divider, so the flow reads hold
  misses on the clk and cfg_clk crossings that a one-corner timer does
  not see. The flow's hold repair now leaves those crossings out, and
  the sign-off timer checks them as the constraints give them.
- Setup repair is bounded to 200 iterations at every top stage.
