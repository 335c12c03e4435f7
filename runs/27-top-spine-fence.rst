=================================
Run 27: Top, Fence over the Spine
=================================

Run 26's netlist (commit fc67509) was placed with the order unit's fence
spanning the spine between the banks less 10 um at each side
(``TOP_FENCE_BAND=spine``, ``flow/iwt_top/fence.tcl``), in place of the
band between the two register files, to find whether a nearly square
unit nearer the banks' port edges shortens the unit's nets and eases
the routing over the register files. The bank's views were those of the
placed bank of run 28. Like run 26, the placement stage first stopped at
the resizer's journal assertion when its setup repair reached the
iteration bound, and was finished from its resized database without the
bound (``do-3_5_place_dp``).

========================= ================ ================
Figure                    Run 26           Run 27
========================= ================ ================
fence (um)                60.9-214.1 by    95.7-179.2 by
                          164.2-234.9      134.7-264.6
standard cells            99,286           98,978
standard-cell area (um2)  14,079.8         14,073.4
placed WNS (ps)           -145.5           -192.3
placed TNS (ps)           -5,042.5         -9,649.1
placed hold (ps)          +18.8            +11.5
global-route overflow     13,514           27,991
========================= ================ ================

Timing is from ``make top-timing`` (one corner, SS, ``func_aged``, ideal
clocks) and overflow from ``make top-congestion`` (ten rounds, congestion
allowed). Before its own repair the placement read -374.3 ps, led by the
event copies' fan-out into ``rotate_mask`` and ``candidate_queue``: in the
taller fence the 16 queues of a group lie farther apart. Global routing
overflowed most at the channel's mouths between the banks (y 120 to 140
and 260 to 280 um, about 1,400 to 1,500 a 10 um tile), where the fence
now reaches the banks' port edges, and still over the register files:

.. code-block:: text

   M2             1261164        584715           46.36%            10 /  0 / 10796
   M3             1676165        996434           59.45%             1 / 11 / 3554
   M4             1276003        504070           39.50%             8 /  0 / 8584
   M6              791209        229095           28.96%             6 /  0 / 3701
   Total          7045905       2959612           42.00%            27 / 22 / 27991

The spine fence is worse on both counts and is not taken;
``TOP_FENCE_BAND`` stays at ``regfiles``.
