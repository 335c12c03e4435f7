=================================================================
Run 54: Top Placement on the Snoop Response Fix, Overflow Located
=================================================================

The top was synthesized from the RTL with the snoop arbiter's outstanding
bits and the derated check arcs, floorplanned on the 160 um channel and the
85 um band of the register files, placed against run 53's placed bank views
(``make top-congestion top-images``, five threads) and globally routed for
congestion only, without a tree or repair.

=================================== ================================
Figure                              Run 54
=================================== ================================
order unit fence (um)               117.7 to 306.6 by 163.9 to 244.7
fence cells, area                   48,479, 5,989 um2
placed WNS, ideal clocks (ps)       -244.4
placed TNS (ps)                     -110,072.3
placed hold (ps)                    +19.2
global-route overflow, round 10     678 (664 horizontal)
=================================== ================================

The worst placed paths end in the order unit's rotation masks and candidate
registers, and at the skip link file's write enable (-210.9 ps). The
placement's setup repair spent its passes on that write enable without
moving it.

The overflow was binned by 20 um from the router's congestion report. Of
678 overflows, 402 lie in two bins at x 240 to 260 um, y 200 to 240 um,
inside the fence's north-east part, and 602 are on cells of nets that are
mostly the order unit's. Traced back through their repair buffers, the nets
there are the 64 queues' ``head_node`` registers, gathered into the
candidates' node selection, and the north-west bank's return lines
(``bank_ret_data`` of ``u_bank2``), which cross the spine to the commit
unit at the east edge through the same band:

.. code-block:: text

   M2             2873563       1016225           35.36%             3 /  0 / 195
   M4             2845044        796048           27.98%             3 /  0 / 308
   M6             1754091        335730           19.14%             2 /  0 / 151
   Total         15502347       4225104           27.25%            11 /  3 / 678

The fence is 189 um wide and 81 um high, wider than the 158 um channel, so
the order unit's own wiring runs mostly east and west, on the same tracks
as the banks' lines along the spine. Run 55 gives the band of the register
files 105 um and the spine 170 um, so that the fence at the same density
fits inside the channel, is squarer, and leaves the bank lines as much room
beside it as before. No tree, repair after placement or detailed route was
run on this placement.
