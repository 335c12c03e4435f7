==============================================
Run 55: Top with a Taller Band and Spine
==============================================

Run 54's fence stood wider than the channel and ran mostly east and west.
Run 55 took the same netlist and bank views from the floorplan again with
the band of the register files at 105 um and the spine at 170 um
(``make top-congestion top-images``, five threads).

=================================== ================================ ================================
Figure                              Run 54                           Run 55
=================================== ================================ ================================
spine, band (um)                    150, 85                          170, 105
order unit fence (um)               117.7 to 306.6 by 163.9 to 244.7 136.4 to 287.9 by 163.9 to 264.6
placed WNS before legalisation (ps) -247.5                           -280.7
global-route overflow, round 10     678 (664 horizontal)             601 (555 horizontal)
overflow on the order unit's nets   602                              574
=================================== ================================ ================================

The fence now lies inside the channel, but the overflow fell by only 11%.
It moved to x 220 to 240 um, the fence's middle, and spread over the
fence's whole height, still almost all of it on the order unit's own nets:

.. code-block:: text

   M2             3106186       1084595           34.92%             2 /  0 / 138
   M4             3069963        772424           25.16%             3 /  0 / 306
   M6             1892474        325732           17.21%             2 /  0 / 109
   Total         16731586       4347154           25.98%             9 /  8 / 601

So the cause lies in the unit's own wiring at the fence density of 0.40,
not in the bank lines that cross the spine or in the fence's shape. Run 56
spreads the unit to a density of 0.32, on a band of 130 um and a spine of
190 um, so that the wider fence still fits inside the channel. No tree,
repair after placement or detailed route was run on this placement.
