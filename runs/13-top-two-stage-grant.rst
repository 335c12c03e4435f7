=========================================
Run 13: Top with the Two-Stage Grant
=========================================

The order unit's grant now takes two cycles (datasheet, section 6.2): one
round-robin picker per bank loads a candidate queue, and the grant takes one
candidate in the next cycle. The static snoop-all bit passes one ``clk``
register on its way to the banks. Both were aimed at run 10's worst paths,
the pick loop at ``u_order/read_node_a`` (-308.8 ps placed) and
``cfg_snoop_all`` (-567.1 ps after the tree). The top was synthesized again,
placed with the order fence at 0.40, and taken to its clock tree against
views of the bank with its run 12 tree.

Placement
---------

Timing-driven global placement did not finish. Its design repair spent over
50 minutes in the parasitic reduction of ``scan_en``, one net to 13,866 scan
flops, and after that net was given 552 leaf and 27 trunk buffers by location
(``flow/common/scan_enable.tcl``), it still had not passed its first 1,000 of
59,682 nets in 20 minutes, since each repaired net recomputed the delays of
the whole graph. The top is now placed without timing-driven placement, and
the repair after placement and after the tree take over. Placement then took
about 25 minutes.

Placed timing at the slow corner in ``func_aged`` (ideal clocks):

============================================= ========== ==========
Placement                                     WNS (ps)   TNS (ps)
============================================= ========== ==========
run 10, one-cycle grant, timing-driven        -308.8     -316,321
run 13, two-stage grant, not timing-driven    -608.5     -583,410
============================================= ========== ==========

The pick loop is gone from the worst paths. The worst path now runs from the
flip sequencer's broadcast register through the grant condition, the grant's
bank select and the 64 queues' next-state select into a queue register, and
more than a third of it is a chain of fourteen repeaters on one wire inside
the order unit:

.. code-block:: text

   Startpoint: u_flip_seq/flip_broadcast$_SDFF_PN0_
   Endpoint: u_order/head_node[0][17]$_DFF_P_
     65.5   65.5 ^ u_flip_seq/flip_broadcast$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    ...
     48.9  934.1 v u_order/_47043_/Y (AOI211x1_ASAP7_75t_L)
     37.0  971.0 v u_order/wire3548/Y (BUFx2_ASAP7_75t_L)
    ...
     29.6 1373.7 v u_order/_47044_/Y (BUFx3_ASAP7_75t_L)
    ...
   -608.5   slack (VIOLATED)

Without timing-driven placement the unit's 64 queue registers are spread
over the fence, and the grant's broadcast to all of them has to cross it in
the second cycle. The two-stage grant removed the loop, but the grant stage
itself still reaches every queue, so the next step is a grant whose queue
update is local: the candidate's queue applies its own update from a
registered grant one cycle later, which the spare latency cycle allows.

The placed top (``make top-images``) shows the cross filled from end to end,
with the banks (grey) in the quadrants and the two register files beside the
channel:

.. image:: pictures/top_run13.png
   :width: 60%

Cell count and area after placement (``flow/iwt_top/regions.tcl``):

============================= ==========
Figure                        Value
============================= ==========
standard cells                94,278
standard-cell area            13,527.6 um2
cross utilization             60.5%
============================= ==========

Clock tree and repair
---------------------

With propagated clocks and before any repair, the worst setup slack after
the tree was -723.6 ps over 2,911 endpoints, led by the enables of the
clock gates of the commit port and the ingress registers
(``u_commit.u_port_gate``, ``u_ingress.u_ing_gate``), which are checked
against the gates' own clock, earlier than the registers' by the gated
tree, and then by the grant broadcast:

.. code-block:: text

       Iter   |   WNS    |   StTNS    |   EnTNS    |  Viol  |  Worst
          0*  | -723.636 |  -380927.7 |  -744785.4 |   2911 | u_commit.u_port_gate.u_icg/ENA
        100*  | -529.566 |  -340643.0 |  -623437.2 |   2911 | u_order/head_node\[0\]\[17\]$_DFF_P_/D

The repair could not be bounded: with ``-max_iterations 100`` it stopped with
an assertion in the resizer's journal (signal 6), and without a bound run 10
had stood at the same slack for 960 rounds. Hold repair first asked for
9.7 ns on scan hops from ``clk`` into ``cfg_clk`` flops, because the common
hold multicycle on scan paths counts launch periods; with it counting
capture periods at the top, the repair still read -834 ps on
``u_config.page_low[19]/SI`` after 7,000 buffers. The top therefore goes to
routing without timing repair (``flow/iwt_top/no_repair.tcl``), and its
misses are left for sign-off to report. Scan enable, which the tree drove at
-612 ps into the clock gates' SE pins at the functional period of the
flow's own mode, had been given the scan paths' multicycle for the repair;
with repair off that setting was dropped again. The common post-tree script
still counts its scan hold multicycle in launch periods, which is wrong
where a chain crosses from ``clk`` to ``cfg_clk``.

Global routing
--------------

The first global route with thirty rounds to remove overflow took two to
three minutes a round and was stopped after seven, and the second, with
five rounds (``flow/iwt_top/route.mk``), slowed to about ten minutes a
round beside the bank's detailed routing and was stopped in its fifth
round to leave the cores to the bank's sign-off. The top therefore has no
global route, detailed route, GDS or sign-off run, and no overflow figure
at this placement.
