==================================
Run 63: Bank ECO, Second Pass
==================================

Run 61's ECO routed clean and met setup, hold and the clock limits, but
eight pins at SS kept more than 80 ps of slew. Each lay on a net that the
ECO's own repair had made and judged on its global route, which the
detailed router then left far behind. The net from ``wire34538`` to
``place23461`` spans 35 um and was given 114 um of wire. The ECO stage
therefore runs a second time on its own routed and extracted result, into
the flow variant ``eco2``, which is now the bank's final database. The
second pass sees every unchanged net with its extracted parasitics and
repairs the detours.

A first try stopped in the repair on a net of the AND4 that run 61's route
had mirrored (``RSZ-0074`` on ``_21922_``). The mirrored pin now lies in
the next global-route cell, outside the net's old guides. The route now
lists the cells that its repair rounds mirror, and the next pass leaves
their nine nets out of its repair. They keep their wires. For this run the
list of run 61's two cells (``u_b1_gate.u_icg`` and ``_31681_``) was
written by hand, because run 61's route predates the list.

The second pass (``make bank-eco``, eight threads) read setup +25.17 ps and
hold +2.00 ps from run 61's extraction, within 0.1 ps of the sign-off
command's figures on that database. It moved 9 clock buffers toward their
lone sinks, resized 5 clock buffers, put 23 buffers on 17 nets and
resized 3 cells for slew, and added 2 hold buffers. That is 34 cells in
all, and its estimate ended at setup +21.91 ps and hold +5.31 ps. The
detailed route ran 824, 233, 213, 3 and 0 violations and needed no repair
round.

The sign-off command on the final database (``signoff run
signoff/iwt_bank.toml --record``) passes:

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS iwt_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================== ================ ================
Figure                              Run 61 ECO       Run 63 ECO2
=================================== ================ ================
setup, func_aged SS (ps)            +25.2            +14.0
setup, func SS (ps)                 +67.2            +56.1
hold, worst (ps)                    +1.9 (FF)        +5.5 (FF)
pins over 80 ps, SS                 8                0 (worst 74.1)
clock slew, worst (ps)              33.9 (TT)        33.9 (TT)
port skew, func_aged SS (ps)        24.3             22.9
static IR drop, VDD and VSS         within 0.5%      0.454%, 0.454%
clock nets below their layers       7                7
sign-off verdict                    FAIL (stale      PASS
                                    pending rows)
=================================== ================ ================

The worst setup path runs from the ``b1_addr[11]`` register into
``u_tracker.pred_wait[41]``, and the worst hold path from ``ing_data[460]``
into ``b0_data[460]`` at FF. The bank's own checks on the final database
give an SLVT share of 8.0%, hold buffers at 2.8% of the cell area, and
all eight scan chains shifting clean in simulation of the final netlist.
The clock-layer count stays at 7 of 255 nets above the leaf (worst
``clknet_2_3_0_b1_clk``, 22.28 um under M5 against 3 um allowed), which
the Statement of Work requires to be zero. Four of them are nets of the
clock port's root that the ECO stage builds, two lie below clock gates and
one is on the register tree. The stage routes such nets again only among
the register tree's buffers, and the router does not hold a net to the
clock layers near its pins.
The views of all three corners were written from this database.
