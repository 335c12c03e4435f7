=============================================
Run 29: Top, Register Files at the Fence Ends
=============================================

Runs 25 and 26 overflowed global routing by 12,570 and 13,514, most of it
in the 10 um tiles over the two link register files, whose obstructions
cover M1 to M4 (8.36 by 33.6 um each). The files stood beside the channel,
at 35% and 60% of the way across the order unit's 153 um fence, so every
net between the unit's west and east halves had to pass them on M6 alone.
In this run the files stand at the fence's ends
(``TOP_LINKS_PLACE=ends``, ``flow/iwt_top/macros.tcl``): the file of
banks 2 and 3 at the west end, mirrored so that its pins face east into
the unit, and that of banks 0 and 1 at the east end, its pins facing west.
They keep their rows, so no vertical cut crosses both. The netlist is run
26's, and the fence and every other setting are unchanged
(``make top-place top-timing top-congestion``, four threads, views of run
28's bank with its clock tree).

========================= ================ ================
Figure                    Run 26           Run 29
========================= ================ ================
``u_links_high`` at (um)  114.83, 201.31   60.86, 201.31
``u_links_low`` at (um)   151.78, 164.16   205.74, 164.16
standard cells placed     99,286           99,118
standard-cell area (um2)  14,079.8         14,062.2
placed WNS (ps)           -145.5           -144.2
placed TNS (ps)           -5,042.5         -12,230.7
placed hold (ps)          +18.8            +19.1
global-route overflow     13,514           447
========================= ================ ================

.. code-block:: text

   M3             1675694        947208           56.53%             0 /  4 / 82
   M4             1275454        534060           41.87%             3 /  0 / 105
   M6              791209        241077           30.47%             2 /  0 / 97
   Total          7044107       2940890           41.75%            10 /  8 / 447

What overflow remains lies beside the east file (101 in one 10 um tile)
and at the mouths of the channel between the banks (91 at its south
mouth). The placed worst paths are still the round-robin pick into
``candidate_queue`` (-144.2 ps from ``updating``, -138.8 ps from the event
copies, -122.9 ps from ``head_node``), and the link file's read data now
travel farther to the successor registers (``u_links_low`` to
``succ_ready``, -66.7 ps against -27.4 ps in run 26).

.. image:: pictures/top_run29.png
   :width: 60%

The files at the fence's ends become the floorplan
(``flow/iwt_top/links.mk``). The placement of run 30, the same netlist and
floorplan on the routed bank's views, came out at -205.5 ps: placed slack
varies by tens of picoseconds from one placement to the next.
