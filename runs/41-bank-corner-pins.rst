==================================
Run 41: Bank, Pins Off the Corners
==================================

In the top's global route, 212 of 492 overflows lay in routing cells with
no capacity at the banks' corners beside the channel, where the banks'
return and ingress ports reached pins within 2 um of the die's corners
(run 39). The bank's two port rows now stop 8 um short of each corner
(``corner_margin`` in the bank's floorplan script), a few global-routing
cells in. The machine was new again, so the bank was built from
synthesis (``make bank-gds THREADS=8``, commit 3276df0), alone on the
machine up to its tree stage and beside the top's placement after it. The
top took its views from the bank's tree stage (run 42).

==================================== ============ ============
Figure                               Run 40       Run 41
==================================== ============ ============
port rows from the die corners (um)  2.0          8.0
detailed-route violations by round   20,180 to 0  20,557 to 16
flow WNS at SS (ps)                  -26.83       -11.56
flow TNS at SS (ps)                  -397.48      -96.29
standard-cell area (um2)             5,736.3      5,735.8
SLVT share                           5.2%         4.8%
hold buffers (share of cell area)    4.2%         5.1%
starting utilization                 55.7%        55.7%
clock nets below their layers        17           14
whole flow                           1 h 22 min   1 h 37 min
==================================== ============ ============

The detailed router's counts by round were 20,557, 4,804, 3,942, 155, 26,
16 and 16. The last two rounds left the same 16 violations, all within
one spot of about 0.5 by 0.7 um at (41.8, 91.4) um, where the leaf net
``clknet_0_u_tracker.g_address[42].address_clk`` meets a cluster of data
nets:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16.
   Viol/Layer          M2     M3     M5
   EOL                  1      0      0
   Metal Spacing        0      4      2
   Short                4      1      1
   eolKeepOut           3      0      0

Whole sign-off
--------------

``signoff run signoff/iwt_bank.toml --record -j 5`` (signoff 1.6d, about
17 minutes beside the top's tree stage) ended ``SIGNOFF FAIL``: 23 checks
passed, and the record check wrote 22 figures to ``runs/signoff.csv``.

============ ========= ======================================================
Check        Result    Run 41
============ ========= ======================================================
routing      fail      the router's 16 markers at (41.8, 91.4) um, 4 shorts
                       on M2 among them
lvs          fail      3 shorts at the same spot: ``b0_data[282]`` to
                       ``clknet_0_u_tracker.g_address[42].address_clk`` and
                       ``net19008``, and two among data nets
slack        open      setup -13.4 ps in ``func_aged`` at SS, 24 of 12,409
                       endpoints, 135.5 ps in all, worst ``rst_n`` to
                       ``u_buffer.u_return_gate.u_icg/ENA``; hold +6.1 ps
electrical   open      slew over 80 ps at 122 pins at SS, worst 158.5 ps at
                       ``_38372_/A``
drc          pass      36 of 169 windows
============ ========= ======================================================

The setup miss is half of run 40's, and the slew misses are fewer. The
routing and LVS failures were new and local.

Reroute of the last violations
------------------------------

The route stage now ends with a scripted reroute on the routed database
(``flow/iwt_bank/route_fix.tcl``, four threads): the signal nets named in
the router's last report lose their wires and are routed again with the
same round limit. With their wires taken off 14 signal nets, the router's
passes over the bank found 751, 649, 629, 51, 6, 3 and 3 violations, in
70 minutes:

.. code-block:: text

   [INFO FLW-0961] 15 nets in the route report, wires taken off 14 signal nets
   [INFO FLW-0962] nets rerouted, 3 violations

Fill, the final report, GDS and the three timing views were then made
again from that database (the flow's own stages, four threads), and the
whole sign-off ran again. Its routing check, which leaves out the
router's markers at its tiles' edges, found no violation, and LVS found
no short:

============ ======================= =======================================
Check        Before the reroute      After the reroute
============ ======================= =======================================
routing      fail, 16 markers        pass
lvs          fail, 3 shorts          pass
slack        -13.4 ps, 24 endpoints  setup -11.2 ps in ``func_aged`` at SS,
                                     19 of 12,409 endpoints, 81.8 ps in all,
                                     worst ``rst_n`` to
                                     ``u_buffer.u_return_gate.u_icg/ENA``;
                                     hold +6.1 ps
electrical   122 pins at SS          slew over 80 ps at 123 pins at SS, 67
                                     at TT and 60 at FF in every mode, worst
                                     158.5 ps at ``_38372_/A``
flow WNS     -11.56 ps               -12.61 ps (TNS -111.86 ps)
clock layers 14 nets                 16 nets below M5 and M6
============ ======================= =======================================

The top's route and GDS (run 43) took this bank's GDS. Its tree and
routes were built on the bank's tree-stage views from before the reroute,
whose LEF obstructs the bank from its core edge (1.08 um in), against the
routed bank's LEF that obstructs it from the die's edge.
