=================================================
Run 59: Bank ECO on Ports, Clock Root and Margins
=================================================

Sign-off on run 57's ECO database left the bank open on four items that the
ECO stage itself had caused or passed over:

- the clock port drove seven BUFx24 copies of the port buffer, which the
  tree's slew repair had split, and the SDC's driving cell gave the port
  139.6 ps at SS;
- a split copy stays where its buffer stood, and one that took a single
  lockup latch 83 um away drove that wire alone (60.1 ps at
  ``scan_lockup_1_10/CLK`` at TT);
- ``repair_design`` passed over the nets into output ports, and
  ``scan_out[2]`` reached 156.0 ps over 123 um from its driver;
- the repair judged its changed nets on their global routes, and its own
  +10.6 ps of setup read -17.7 ps once extracted.

The ECO stage now puts one root buffer (BUFx16f) between the clock port and
the port buffer's copies, moves a clock buffer with one sink more than
20 um away halfway to that sink, and puts buffers every 40 um or less on the
way to an output port farther than that from its driver (eight buffers).
Setup is repaired 20 ps past zero, and hold repair keeps that margin.
Moved cells are no longer locked at legalisation. A
clock net above the leaf whose wire under M5 is longer than its pins' via
stacks allow is routed again on the clock layers. A first attempt that
routed all 205 such nets again ended at 12 markers among their non-default
rules after its first repair round, and was stopped.

The stage ran from run 57's routed database (``make bank-eco``, eight
threads) and changed 134 cells: 10 clock buffers moved, 8 resized, the root
buffer, 8 port buffers, and setup repair. Its own estimate read setup
+20.1 ps and hold +6.0 ps, so hold repair added no buffer. The detailed
route ran 2,887, 699, 590, 41, 37, 14 and 7 violations over its rounds.
Four of the seven were run 57's markers at (67.1, 86.5) um on M2, which
the route had kept, and three lay on the tree's first-level nets ``clknet_0_clk`` and
``clknet_0_clk_regs`` on M5.
The stage's first repair round routed the markers' five nets again and ran
181, 31, 14, 11, 7 and 7 violations, ending on the same seven markers. The
second round was still running when the run was stopped, so the stage wrote
no final database. The bank's final database, its views and its sign-off
figures therefore remain run 57's.

=================================== ================ ================
Figure                              Run 57 ECO       Run 59 ECO
=================================== ================ ================
cells new, moved or resized         253              134
repair estimate, setup (ps)         +10.57           +20.11
repair estimate, hold (ps)          +5.08            +5.98
hold buffers added by the stage     yes (to 5 ps)    none
route violations at the end         0                7 (stopped)
=================================== ================ ================

Four of the seven markers are the M2 end-of-line pair of ``_17599_`` and
``net28981`` that the route stage left, which run 57's ECO stage cleared
because it rerouted those nets. The other three lie on the tree's
first-level nets on M5. Not run: the final report, GDS,
sign-off, the own checks and the views of this stage.
