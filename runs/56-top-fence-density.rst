=========================================
Run 56: Top with the Order Unit Spread
=========================================

Runs 54 and 55 showed that the top's overflow lies on the order unit's own
nets inside its fence, whatever the fence's shape. Run 56 took the same
netlist and bank views from the floorplan with the fence density at 0.32
(``flow/iwt_top/order_area.tcl``), the band of the register files at
130 um and the spine at 190 um, so that the wider fence still fits inside
the 160 um channel (``make top-congestion top-images``, six threads). The
die is 424.2 by 448.7 um, an aspect of 1.06.

=================================== ================================ ================================
Figure                              Run 54                           Run 56
=================================== ================================ ================================
spine, band (um), fence density     150, 85, 0.40                    190, 130, 0.32
order unit fence (um)               117.7 to 306.6 by 163.9 to 244.7 136.7 to 287.7 by 161.5 to 287.3
rows of the cross, utilization      \-                               118,129 um2, 10.0%
placed WNS, ideal clocks (ps)       -244.4                           -521.6
placed TNS (ps)                     -110,072.3                       -320,779.1
global-route overflow, round 10     678                              2
=================================== ================================ ================================

Global routing of the placement now ends with 2 overflows, both on M4
inside the fence:

.. code-block:: text

   M2             3339429       1094446           32.77%             0 /  0 /  0
   M4             3294721        760309           23.08%             1 /  0 /  2
   Total         17958556       4404630           24.53%             1 /  0 /  2

The spread unit costs timing. The worst placed path now ends in the order
unit's release pick (``release_pick[63]``, -521.6 ps), and the placement's
setup repair did not recover it. The order unit's one-cycle loops over the
64 queues, which already missed by about 245 ps on the denser fence, are
the top's next cause to mend, in the RTL, before a tree or a detailed
route is worth running. This outline is the flow's now, since it is the
first on the current RTL whose placement routes globally. The picture of
the placement is ``runs/pictures/top_run56.png``.
