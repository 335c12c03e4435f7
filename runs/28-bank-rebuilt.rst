=======================
Run 28: Bank Rebuilt
=======================

The machine that held run 19's databases was replaced, so the bank was
built again from the same RTL and flow settings (``make bank-gds`` at 8
threads, commit 5ab0169 for the bank's inputs, which no later commit
changed), while three top runs placed beside it. Its views were written
three times: from the placed bank for the top's placements, from the bank
with its clock tree for the top's tree stage, and from the routed bank
(``make bank-abstract``), each corner in a session of its own.

The rebuild did not repeat run 19 exactly. Sign-off's size check counts
26,084 cells of synthesis, as in run 19, but the detailed router, again six rounds on the same
schedule, took 2 h 27 min on a machine shared with the top's runs and
17.9 GB, and ended clean:

============================ ========== ==========
Round                        Run 19     Run 28
============================ ========== ==========
first pass                   19,370     20,180
round 0                      4,738      4,809
round 1                      4,023      3,916
round 2                      245        177
round 3                      16         30
round 4                      6          2
round 5                      6          0
============================ ========== ==========

Its placement, timed alone at SS in ``func_aged`` with ideal clocks
(``make bank-timing``), reads +25.3 ps of setup slack, no negative total
and +9.8 ps of hold. Global routing had no overflow. The
flow's final report read -26.83 ps and a total of -397.48 ps of setup
slack at SS (run 19: -32.16 and -327.8 ps). The tree stage put in 3,041
hold buffers and global routing 223 more, with 962 slew buffers.

Own checks
----------

``make check-cells LEVEL=bank`` and ``make check-clock-layers LEVEL=bank``
on ``6_final.odb``:

====================== ========================================= ======== ======
Figure                 Run 28                                    Limit    Result
====================== ========================================= ======== ======
SLVT share             5.2% (2,193 of 42,134 cells)              35%      pass
hold buffers           4.2% (3,264 cells, 238.2 of 5,736.3 um2)  10%      pass
starting utilization   55.7%                                     56 +/- 2 pass
clock nets below layer 17 of 234, worst                          0        fail
                       ``clknet_3_7__leaf_u_buffer.return_clk``
                       with 46.0 um
====================== ========================================= ======== ======

Sign-off
--------

``signoff run signoff/iwt_bank.toml -j 3`` (without ``--record``, so
``runs/signoff.csv`` keeps run 19's figures) took 47 minutes beside the
top's runs. Routing, drc and clocks now pass; they are reported as failed
only because ``signoff/pending`` still held their run-19 rows, which are
removed. Two checks stay open:

=========== ===================================================== =====================
Check       Run 28                                                Run 19
=========== ===================================================== =====================
routing     pass (no marker)                                      5 markers
drc         pass, in the 36 of 169 windows that the deck ran on   one V5 spacing marker
clocks      pass                                                  one pin at 61.0 ps
slack       setup -26.8 ps in ``func_aged`` at SS, 17 endpoints,  -32.2 ps, 29 endpoints
            375.4 ps in all, worst ``b1_addr[39]`` to
            ``u_tracker.pred_wait[30]``; hold met, worst +3.4 ps
            at FF
electrical  slew over 80 ps at 138 pins at SS, 73 at TT and 70    193, 111 and 94 pins
            at FF, worst 196 ps at ``place19262/A``
=========== ===================================================== =====================

The other 23 checks pass, LVS, IR (0.45%, 3.18 mV), gate-level simulation (24 of 24) and
mutants among them:

.. code-block:: text

   SIGNOFF FAIL iwt_bank (not signed off): 23 passed; failed: routing, drc, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
