=============================
Run 26: Top with Event Copies
=============================

The top was synthesized and placed from commit fc67509, in which the head
compare of each group of 16 queues takes the events from a copy of the
event registers of its own, against the views of run 28's placed bank
(``make top-place top-timing``, four threads). Sign-off's size check counts
52,302 logic cells (limit 54,000).

The placement stage first stopped in its setup repair, at the resizer's
journal assertion, when the repair reached the iteration bound that had
been added after run 25:

.. code-block:: text

     200* |  37 |  127 |  18 |  0 |  21 | +0.0% | -324.102 | -79946.9 | -89626.4 | 1268 | u_order/succ_ready\[9\]$_SDFFE_PP0P_/D
   ... Assertion '!this->empty()' failed.
    6# odb::dbDatabase::commitEco(odb::dbBlock*)
    7# rsz::Resizer::journalEnd()

This is the assertion of run 13, so the bound was withdrawn, and the stage
was finished from the resized database without it (``do-3_5_place_dp``).
The repair then began at -487.6 ps and ended near -190 ps after about
1,450 iterations.

========================= ================ ================
Figure                    Run 25           Run 26
========================= ================ ================
top logic cells           52,243           52,302
standard cells placed     \-               99,286
standard-cell area (um2)  \-               14,079.8
cross utilization         \-               32.3%
placed WNS (ps)           -166.9           -145.5
placed TNS (ps)           -19,367          -5,042.5
placed hold (ps)          +18.4            +18.8
global-route overflow     12,570           13,514
========================= ================ ================

The event compare is no longer the worst family: its copies' paths lead
into ``candidate_queue`` at -78.6 ps. The misses beyond -55 ps, 32
endpoints in all, are the round-robin pick itself:

================================================== ===========
Family (start to end)                              Worst (ps)
================================================== ===========
``updating`` to ``candidate_queue``                -145.5
``head_node`` to ``candidate_node``                -107.5
``head_valid`` to ``ord_release_valid``            -100.4
``event_entry_copy`` to ``candidate_queue``        -78.6
``succ_valid`` to ``candidate_queue``              -61.5
================================================== ===========

Before repair the worst of these carried three chains of 8 to 13 repeaters
between a queue's ``updating`` register, the bank's picker and the
``candidate_queue`` register: most of the path is wire across the 153 um
fence, not logic.

.. image:: pictures/top_run26.png
   :width: 60%

Global routing of the placement alone (``make top-congestion``)
overflowed by 13,514, again over the two register files (1,644 in one
10 um tile over ``u_links_low``) and at the channels' mouths:

.. code-block:: text

   M2             1261200        629747           49.93%             7 /  0 / 3688
   M4             1276003        535462           41.96%             8 /  1 / 7187
   M6              791209        226879           28.67%             5 /  0 / 2016
   Total          7045941       2942697           41.76%            23 / 19 / 13514

Tree stage
----------

The tree stage ran on this placement with the views of run 28's bank with
its clock tree (``make top-cts``). cfg_clk's gate was hung on the clk tree
after the tree was built: the clk registers' median arrival read 929.9 ps,
and of six nets tried the gate went on ``delaynet_0_clk``, which brought
the cfg_clk registers' median 26.3 ps from clk's. The tree took 67 delay
buffers. Setup repair began at -490.9 ps over 1,049 endpoints, led by an
ingress slot's clock-gate enable; it stood at -156.1 ps from its 480th
iteration and at -173.7 ps at its 1,080th, led by
``u_commit.cmt_data[367]``, after two hours, when it was stopped. Its hold
repair did not run. The tree stage's repair now stops after two passes
(``flow/iwt_top/hold.mk``).
