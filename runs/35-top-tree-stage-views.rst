==============================================
Run 35: Top, Run 34's Netlist on Other Views
==============================================

Runs 29 and 30 placed one netlist 61 ps apart, with the bank's tree-stage
views in run 29 and its routed views in run 30 as the only difference.
Run 35 repeats that comparison for run 34's netlist. The same synthesis
and floorplan were placed against the bank's tree-stage views that run 29
used (``make top-place top-timing``, four threads).
Since the flow copies the views with their old dates, the top's database
after synthesis was removed first, so that every stage from the floorplan
on ran again; synthesis itself did not.

========================= ================ ================
Figure                    Run 34           Run 35
========================= ================ ================
bank views                routed           tree stage
standard cells placed     95,083           95,139
standard-cell area (um2)  13,883.6         13,891.9
repair start (ps)         -236.2           -234.3
repair end (ps)           -22.9            +0.0
placed WNS (ps)           -17.4            -13.3
placed TNS (ps)           -54.1            -30.2
endpoints below 0 ps      5                7
placed hold (ps)          +18.9            +19.4
========================= ================ ================

The setup repair of the placement stage began with the release pick's
registers and ended with no violating endpoint; detailed placement then
left seven:

.. code-block:: text

       0* | ... | -234.272 |   -15143.8 |   -53593.4 |    946 | u_order/release_pick\[63\]$_SDFF_PN0_/D
    final | ... |    0.047 |    -3560.0 |        0.0 |      0 | u_order/u_links_low.u_macro/waddr_in[3]

====================================================== =========== ======
Family (start to end)                                  Worst (ps)  Ends
====================================================== =========== ======
``u_reset_tree.core_rst_n`` to ``candidate_any``       -13.3       2
``u_reset_tree.core_rst_n`` to ``release_pick``        -6.6        2
``u_reset_tree.core_rst_n`` to ``ord_grant_valid``     -3.6        1
``u_reset_tree.core_rst_n`` to ``ord_release_valid``   -3.5        1
``u_commit.read_slot`` to ``cmt_tag``                  -0.6        1
====================================================== =========== ======

The worst ends are now the synchronous reset of order unit registers,
whose path is the reset register's buffer tree alone (about 1,000 ps
across the unit), and the commit port's select. The pick into
``candidate_queue`` reads +11.8 ps and the link file's read data into
``succ_ready`` +43.3 ps. The two placements of run 34's netlist lie 4 ps
apart in worst slack, both within the target of -55 ps.

The reset tree was not changed. No tree stage or global route was run on
this placement.
