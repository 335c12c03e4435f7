==============================
Run 40: Bank, New Machine
==============================

The machine that held runs 28 to 39 was replaced, so the bank was built
again from committed files alone (``make bank-gds`` at 8 threads, then
``make bank-abstract``, commit 64ac803, with no change to the bank's
inputs since run 28). Nothing else ran beside it but the top's synthesis.

It repeated run 28 exactly: the detailed router's counts per round
(20,180, 4,809, 3,916, 177, 30, 2, 0), the flow's final report (-26.83 ps
worst and -397.48 ps total setup slack at SS, one hold miss of -0.48 ps in
the flow's own report), 5,736.3 um2 of cells, and the own checks:

====================== ========================================= ======== ======
Figure                 Run 40                                    Limit    Result
====================== ========================================= ======== ======
SLVT share             5.2% (2,193 of 42,134 cells)              35%      pass
hold buffers           4.2% (3,264 cells, 238.16 of 5,736.30 um2) 10%     pass
starting utilization   55.7%                                     56 +/- 2 pass
clock nets below layer 17 of 234, worst                          0        fail
                       ``clknet_3_7__leaf_u_buffer.return_clk``
                       with 45.97 um
====================== ========================================= ======== ======

Alone on the machine the whole flow took 1 h 22 min, the detailed router
59 min of it (2 h 27 min in run 28 on a shared machine). The three timing
views took about three minutes, each corner in a session of its own.

Whole sign-off
--------------

``signoff run signoff/iwt_bank.toml --record -j 8`` (signoff 1.6d) took
13.7 minutes and ended ``SIGNOFF OPEN``: 25 checks passed, slack and
electrical are open as in run 28, and the record check wrote its 22
figures to ``runs/signoff.csv`` (which held run 19's until now). The drc
deck ran all of its 258 rules on the whole GDS and passed; in run 28 it
had run on 36 of 169 windows.

.. code-block:: text

   OPEN  electrical   13 of 25 items passed, 328 s
   OPEN  slack        71 of 72 items passed, 329 s
   PASS  drc          3 of 3 items passed, 574 s
   PASS  rtl          6 of 6 items passed, 245 s
   PASS  gatesim      24 of 24 items passed, 563 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN iwt_bank (not signed off): 25 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============ ===================================================================
Check        Run 40
============ ===================================================================
slack        setup -26.8 ps in ``func_aged`` at SS, ``b1_addr[39]`` to
             ``u_tracker.pred_wait[30]``, 17 of 12,409 endpoints, 375.4 ps
             in all; hold +3.4 ps
electrical   slew over 80 ps at 138 pins at SS, 73 at TT and 70 at FF in every
             mode, worst 196 ps at ``place19262/A``
============ ===================================================================

The top was not placed again on this machine: its run-37 databases went
with the old machine, and a tree, global route and detailed route of the
top take about four hours here.

Order unit's register correspondence
------------------------------------

The top's rtl check (run 37) left 341 RTL registers of the order unit
without a partner. One cause put forward was Yosys's state-machine
recoding; the top's synthesis log of this machine shows the FSM pass
extracting nothing, so that cause is ruled out. The synthesized netlist
keeps the RTL's names for those registers (``rotate_mask[0][0]``,
``candidate_queue[0][0]`` and the like, with Yosys's cell-type suffix).
The cause remains untraced.
