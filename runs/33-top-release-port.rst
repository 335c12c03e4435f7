============================================
Run 33: Top, Release Pick and Commit Port
============================================

Run 30's worst paths began at registers whose fan-out crossed the order
unit before any logic. The flip window gated all 64 release requests ahead
of the release pick (``ignore`` to ``ord_release_valid``, -205.5 ps, of
which about 300 ps was the window's buffer tree), and ``cmt_ready`` loaded
the commit port register's 505 enables after an input budget of 555 ps
(-137.5 ps). The round-robin pickers encoded their queue number from a
one-hot, which waited for the prefix that found the lowest request.

The RTL changes three things (commits 4781f07 and 78c2152). The release is
picked one edge ahead and sent only if its queue still requests, so the flip
window now gates the four message registers alone. Each picker forms its
queue number by a tree over its requests and decodes the one-hot from that
number. The commit port shows the oldest of eight buffer slots through a
select by the registered read pointer, so ``cmt_ready`` reaches only the
pointer, the count and ``cmt_valid``. The bench passes with latency 13 and
1000 writes per kcycle, and the top synthesizes to 50,567 logic cells.

The top was built in a build folder of its own against the routed bank's
views of run 30 (``make top-place top-timing``, four threads), with run 30's
floorplan.

========================= ================ ================ ================
Figure                    Run 29           Run 30           Run 33
========================= ================ ================ ================
bank views                tree stage       routed           routed
top logic cells           52,302           52,302           50,567
standard cells placed     99,118           99,038           96,953
standard-cell area (um2)  14,062.2         14,070.3         13,860.9
repair start (ps)         -454.8           -579.9           -402.5
repair end (ps)           -150.6           -211.5           -178.6
placed WNS (ps)           -144.2           -205.5           -170.9
placed TNS (ps)           -12,230.7        -75,196.8        -525.6
placed hold (ps)          +19.1            +18.7            +20.0
========================= ================ ================ ================

The setup repair of the placement stage began at 1,354 violating endpoints
and ended at six:

.. code-block:: text

       0* | ... | -402.518 |  -234093.9 |  -100330.1 |   1354 | u_order/candidate_queue\[0\]\[2\]$_DFF_P_/D
    final | ... | -178.592 |   -44088.6 |     -574.9 |      6 | u_order/candidate_queue\[3\]\[2\]$_DFF_P_/D

No release path, ``cmt_ready`` path or link-file read path misses any more.
The placed misses fall into four families:

================================================== =========== ======
Family (start to end)                              Worst (ps)  Ends
================================================== =========== ======
``event_entry_copy`` to ``candidate_queue``        -170.9      1
``updating`` to ``candidate_queue``                -118.7      3
``u_ingress.read_slot`` to ``u_ingress.ing_data``  -115.1      1
``head_node`` to ``candidate_queue``               -4.2        1
================================================== =========== ======

The worst path spends about 250 ps in buffers from the event register to
the head compares and 300 ps in a chain of 14 small buffers from bank 3's
picker to its candidate queue register:

.. code-block:: text

     58.7   58.7 v u_order/event_entry_copy[1][90]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    ...
     50.2  357.5 v u_order/_38495_/Y (XOR2x2_ASAP7_75t_R)
    ...
     24.3  902.7 v u_order/_39300_/Y (AOI21x1_ASAP7_75t_SL)
     29.3  932.0 v wire2029/Y (BUFx2_ASAP7_75t_SL)
    ...
     23.3 1225.2 v wire2016/Y (BUFx2_ASAP7_75t_SL)
   -170.9   slack (VIOLATED)

Synthesis had merged the event copies into one set of registers: the
netlist holds 24 event entry flops and 4 valid flops, not one set for each
group of queues, because the copies were elements of one array, which
synthesis makes a memory and whose equal elements it then merges. The
copies of run 26 were merged in the same way. Run 34 gives each copy
registers of its own.

The ingress miss is one endpoint behind a single net of 45.7 fF, with a
451 ps transition at the flop, outside the order unit; it was not looked
into. This is one placement, so its figures carry the spread of tens of
picoseconds seen between runs 29 and 30. No tree stage or global route was
run on it, so its congestion is not known.
