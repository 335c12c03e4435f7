==============================
Run 30: Top, Current Floorplan
==============================

The top was built in the main build folder from commit 760389d, with the
register files at the order unit's fence ends and the views of run 28's
routed bank, whose LEF obstructions reach 1 um further to the bank's edges
than those of the placed bank (``make top-place top-timing top-grt``, four
threads). The netlist is the same as runs 26 and 29.

========================= ================ ================
Figure                    Run 29           Run 30
========================= ================ ================
bank views                tree stage       routed
standard cells placed     99,118           99,038
standard-cell area (um2)  14,062.2         14,070.3
repair start (ps)         -454.8           -579.9
repair end (ps)           -150.6           -211.5
placed WNS (ps)           -144.2           -205.5
placed TNS (ps)           -12,230.7        -75,196.8
placed hold (ps)          +19.1            +18.7
global-route overflow     447              372
========================= ================ ================

With the same netlist and floorplan, the placement came out 61 ps worse
than run 29's. Its global placement started from other views and LEF, and
its setup repair stood at -311.4 ps from its 660th iteration to past its
1,900th. The worst families:

================================================== =========== ======
Family (start to end)                              Worst (ps)  Ends
================================================== =========== ======
``ignore`` to ``ord_release_valid``                -205.5      4
``candidate_any`` to ``candidate_queue``           -186.9      3
``event_entry_copy`` to ``candidate_queue``        -184.3      9
``u_links_low`` read data to ``succ_ready``        -159.9      50
``updating`` to ``candidate_queue``                -142.3      10
``cmt_ready`` port to ``u_commit.cmt_data``        -137.5      505
================================================== =========== ======

The spread between runs 29 and 30 is as large as the effect of most
changes tried on the order unit, so a placed figure of one run is not
enough to judge an RTL change by; the commit port's ``cmt_ready``, with
600 loads on an input budget of 555 ps, and the link file's read data,
now at the fence's east end, are the paths that moved most.

Global routing of the placed top alone (``make top-congestion``) confirms
run 29's finding for the files at the fence's ends: 372, most of it at
the mouths of the channel between the banks (129 in one 10 um tile at the
south mouth):

.. code-block:: text

   M3             1629868        950166           58.30%             0 /  3 / 63
   M4             1243180        527386           42.42%             4 /  0 / 111
   M6              770734        235321           30.53%             3 /  0 / 50
   Total          6854814       2913173           42.50%            13 /  7 / 372

Tree stage
----------

In the tree stage (two setup-repair passes) cfg_clk's gate went on
``delaynet_8_clk``, which brought the cfg_clk registers' median arrival
6.2 ps from the clk registers' median of 829.8 ps. Setup repair began at
-368.1 ps over 1,162 endpoints, led by the enable of an ingress slot's
clock gate (``u_ingress.g_slot[2].u_gate.u_icg/ENA``), whose gate sits
high in the tree and so sees its clock early, and ended its two passes at
-228.7 ps (1,113 endpoints), led by the release pick
(``u_order/ord_release_valid[2]``):

.. code-block:: text

       0* | ... | -368.139 |   -66757.1 |  -196942.7 |   1162 | u_ingress.g_slot\[2\].u_gate.u_icg/ENA
    final | ... | -228.742 |   -54744.5 |  -144948.1 |   1113 | u_order/ord_release_valid\[2\]$_SDFF_PN0_/D

Hold repair, now without the clk and cfg_clk crossings, found 6,980
endpoints, the worst -116.8 ps at a scan lockup latch
(``scan_lockup_3_128/D``) and -180.6 ns in all, against run 25's
-359.9 ps at a cfg_clk crossing. After 5,720 iterations and 7,889 hold
buffers (+0.7% area) it had brought the total to -4,982.5 ps but stood at
-91.5 ps on that same latch input, and it was still running when these
records were written, so this run has no tree-stage database yet and no
global route:

.. code-block:: text

        0 |       0 |       0 |            0 |    +0.0% | -116.825 | -180635.109 | scan_lockup_3_128/D
     5720 |       5 |    7889 |            0 |    +0.7% |  -91.453 |   -4982.533 | scan_lockup_3_128/D
