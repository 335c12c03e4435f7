=======================================
Run 61: Bank ECO with Mirrored Cells
=======================================

Run 59's ECO route ended on seven markers that its repair rounds could not
move. Four were the M2 end-of-line pair of ``_17599_`` and ``net28981``,
which the route stage had left between pins B and C of one OA211x2
(``_44819_``). Rerouting both nets kept the pins' access points, so the pair
came back in the same place. The ECO stage now reads the route stage's last
marker report and mirrors, in its place, each cell that holds a marker at
one of its own pins. The cell then counts as changed and its nets are routed
again. The repair rounds do the same with their own markers, and every
round also reroutes the nets whose guides come within its margin of a
marker (1 um in the first round, 2 um in the second). The route writes its
database and report after the route and after each round, and
``BANK_ECO_ROUTE_RESUME=1`` starts the rounds from them.

The stage ran from run 57's routed database (``make bank-eco``, eight
threads). It changed 134 cells, as in run 59, and mirrored ``_44819_``. Its
own estimate went from setup -3.88 ps and hold +0.55 ps before repair to
+20.11 ps and +5.98 ps. The detailed route ran from 2,923 violations to 2,
with neither run 59's M2 pair nor its markers on the tree's first-level
nets among them:

- ``b1_clk`` against VSS on M2 at (64.0, 64.3) um, at the GCLK pin of the
  clock gate ``u_b1_gate.u_icg`` beside the rail;
- a short between ``_21929_`` and ``_21930_`` on M2 at (71.2, 31.9) um, at
  pin D of the AND4 ``_31681_``.

The first repair round, at a commit before the rounds mirrored cells,
rerouted 256 nets around them and ended on the same two markers. The run
was stopped in its second round and resumed from the saved database with
the committed script, which mirrored both cells and routed 256 nets again:
1,241, 289, 270, 5 and 0 violations. Fill, the final report and the GDS
followed.

=================================== ================ ================
Figure                              Run 57 ECO       Run 61 ECO
=================================== ================ ================
cells new, moved or resized         253              134
repair estimate, setup (ps)         +10.57           +20.11
repair estimate, hold (ps)          +5.08            +5.98
route violations at the end         0                0 (one repair round)
sign-off setup, func_aged SS (ps)   -17.7            +25.2
sign-off hold, worst (ps)           -3.2 (FF)        +1.9 (FF, func_aged)
clock slew, worst (ps)              60.1             33.9 (TT)
pins over 80 ps, SS                 11               8
clock nets below their layers       5                7
=================================== ================ ================

The sign-off command on this database (``signoff run signoff/iwt_bank.toml
--record``) passed 24 checks, routing, drc, LVS, IR, equivalence and gate
simulation among them. Slack and clocks failed only because their pending
rows no longer matched a miss:

.. code-block:: text

   FAIL  slack   fail pending/*: nothing fails under the pending row iwt_bank:slack: remove the row
   FAIL  clocks  fail pending/*: nothing fails under the pending row iwt_bank:clocks: remove the row
   OPEN  electrical  fail slew/func_aged/SS: 8 pins over; worst place23461/A 0.163 ns (at most 0.08),
                     place24141/A 0.1168 ns (at most 0.08)

The slew misses lie on nets that the ECO's own repair had made. The net
from ``wire34538`` to ``place23461`` spans 35 um, and the router gave it
114 um of wire (47 um of it on M4 across no horizontal distance), which the
repair's global-route estimate had not foreseen. Run 63 repairs them in a
second pass. The scan chains shift clean in simulation of the final
netlist, the SLVT share is 8.0% and hold buffers take 2.8% of the cell
area. Seven clock nets above the leaf keep more wire under M5 than their
pins allow (worst ``clknet_2_3_0_b1_clk``, 21.53 um). Three of them are the
ECO's own port-root nets and one lies below a clock gate, where the stage's
reroute of such nets does not look.
