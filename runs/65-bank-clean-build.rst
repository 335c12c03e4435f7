=====================================
Run 65: Bank from a Clean Checkout
=====================================

Run 63's bank was built in steps over several flow versions, and the first
list of mirrored cells of its second ECO pass was written by hand. Run 65
builds the bank with ``make bank-eco`` (eight threads, the default) in an
empty build folder, from synthesis to the second ECO pass, with only the
committed files.

Synthesis, floorplan, placement, tree, global route and detailed route
reproduce run 57's route stage: the global route has no overflow, the
detailed route ends at 4 violations after six rounds (21,019, 4,457,
3,976, 246, 24 and 4), and the flow's final report reads setup -3.9 ps and
TNS -25.4 ps, the figures of run 57.

The first ECO pass read setup -3.88 ps and hold +0.55 ps from the route
stage's extraction. It put a root buffer ahead of the clock port's six
buffer copies, moved 10 clock buffers toward their lone sinks, resized 8,
buffered 8 distant output ports, mirrored the one cell that held a marker
of the route stage, and ended its estimate at setup +20.11 ps and hold
+5.98 ps with 134 cells new, moved or resized. Its detailed route ran
2,929, 716, 589, 31, 18 and 18 violations and then 0 after one repair
round.

The second pass stopped in its first ``repair_design``:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 196 GRT-0232

The repair had put 10 buffers on 7 nets when an update of their global
routes found overflow, ripped up every net across the overflowed cells,
legalised the whole block (45,776 cells) and stopped. ``global_route``
takes ``-allow_congestion`` anew at each call, so the stage's bare
``global_route -start_incremental`` had cleared the allowance that its
closing incremental route gives. The start now takes the flag from
``ECO_GLOBAL_ROUTE``. With it, the first pass's ``6_eco_grt.odb`` is the
same file byte for byte (the first pass was run again in a second build
folder up to that database), so the first pass's result stands.

The second pass on the first pass's extraction read setup +23.00 ps and
hold +1.50 ps, moved 9 clock buffers toward their lone sinks, resized 5,
put 23 buffers on 18 nets and resized 5 cells for slew, added 4 hold
buffers, and ended its estimate at setup +24.72 ps and hold +5.15 ps with
37 cells new, moved or resized. The detailed route ran 896, 275, 262, 2 and
0 violations and needed no repair round. The pass took 44 minutes.

The sign-off command on the final database (``signoff run
signoff/iwt_bank.toml -j 6 --record``, 24 minutes) passes:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 569 s
   PASS  slack        72 of 72 items passed, 571 s
   PASS  routing      6 of 6 items passed, 870 s
   PASS  drc          3 of 3 items passed, 911 s
   SIGNOFF PASS iwt_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================== ================ ================
Figure                              Run 63 ECO2      Run 65 ECO2
=================================== ================ ================
setup, func_aged SS (ps)            +14.0            +24.3
setup, func SS (ps)                 +56.1            +66.3
hold, worst (ps)                    +5.5 (FF)        +6.6 (FF)
pins over 80 ps, SS                 0 (worst 74.1)   0 (worst 79.2)
clock slew, worst (ps)              33.9 (TT)        33.9 (TT)
port skew, func_aged SS (ps)        22.9             23.3
static IR drop, VDD and VSS         0.454%, 0.454%   0.454%, 0.454%
power at the workload (mW)          44.57            44.57
clock nets below their layers       7                6
sign-off verdict                    PASS             PASS
=================================== ================ ================

The worst setup path runs from the ``b1_addr[24]`` register into
``u_tracker.pred_wait[41]``, and the worst hold path from
``u_buffer.ret_be[36]`` into the scan input of ``u_buffer.ret_be[15]`` at
FF. The run recorded its figures in ``runs/signoff.csv`` in place of run
63's.

The bank's own checks on the final database: SLVT share 8.0% (3,646 of
45,793 cells), hold buffers 2.8% of the cell area (1,860 buffers, 183.07
of 6,512.86 um2), starting utilization 56.0%, and all eight scan chains
shift clean in simulation of the final netlist. Six of the 255 clock nets
above the leaf level lie below M5 and M6 (worst ``clknet_2_3_0_b1_clk``,
21.87 um against 3.00 um allowed): three nets of the clock port's root
that the ECO stage builds, two below clock gates and one on the register
tree. The views of all three corners and the LEF were written from this
database by ``make bank-abstract``.

``runs/pictures/bank_run65.png`` shows the final database, drawn by
``flow/iwt_top/image.py`` from its DEF.

The top was not built on this bank in the run: its route of run 64 stands
on run 63's bank.
