=================================
Run 39: Top, Mouth Blockages
=================================

Every global route of the cross has overflowed at the channel's two
mouths, where the channel's routes turn into the spine beside the banks'
port edges (runs 29 to 31 and 37). Run 39 placed the current RTL again
from run 36's floorplan, in a build folder of its own, with a soft
placement blockage over each mouth (``make top-place top-timing
top-congestion TOP_MOUTH_DEPTH=15``, four threads, commit e1566ee):
15 um into the spine and 20 um beside the channel on each side.

.. code-block:: text

   [INFO FLW-0927] soft blockage over a mouth, 107.5 to 167.5 by 124.7 to 139.7 um
   [INFO FLW-0927] soft blockage over a mouth, 107.5 to 167.5 by 259.6 to 274.6 um

Run 36's placement went through the same congestion step (ten rounds of
global routing of the placed top, ``make top-congestion``) for the
comparison.

============================== ============ ============
Figure                         Run 36       Run 39
============================== ============ ============
blockages                      none         both mouths
placed WNS (ps)                -33.8        -20.4
placed TNS (ps)                -48.3        -20.4
placed hold (ps)               +18.9        +19.1
cell area in south mouth (um2) 175.0        156.6
cell area in north mouth (um2) 291.0        163.4
overflow, all layers           505          492
overflow in gcells of no room  220          212
============================== ============ ============

The blockages thinned the cells at the mouths, most at the north one,
but the overflow stayed: 212 of the 492 overflows lie in gcells with no
routing capacity at all, at the banks' corners beside the channel, where
the banks' return ports (``bank_ret_addr``, ``bank_ret_be`` and the like)
reach pins inside the gcells that the banks' obstructions fill. The rest
lie in the gcells next to them. The cause is therefore where the bank
places those pins near its corners and how the global router sees the
edge gcells of a block, not the cells at the mouths. The option stays in
the flow, off (``TOP_MOUTH_DEPTH = 0``), and the product placement is run
36's.

The placed slack is within the spread between placements of one netlist
(runs 29 and 30, 34 and 36).
