==========================================
Run 58: Top with the Core Reset Copied
==========================================

Run 56's worst placed path began at the single core reset register,
``u_reset_tree.core_rst_n``, which drove the synchronous resets of about
15,000 registers across the die. About 750 ps of the -521.6 ps path went in
the buffer tree that carried the reset to the order unit, before the reset
entered the unit's logic. Timed again on run 56's placement with the paths
from that register set false (an analysis only, at SS in ``func_aged``), the
worst slack was -428.6 ps and the TNS -210,148 ps against -320,779 ps, so the
one register cost about a third of the top's TNS.

The core reset is now nine registers on the same stage, each kept apart in
synthesis: one each for the top's own registers, ingress, commit, the snoop
arbiter, the flip sequencer and the counters, and three for the order
unit's event, grant and queue registers. Reset behaviour is the same at
every port and in every unit in every cycle. The bench passes 15 of 15 runs,
with coverage at 1,356 of 1,356 lines and 472 of 472 branches, and the
mutants are caught 26 of 30 (control 20 of 20), the same four surviving.
The bench's resets run now also drops ``rst_n`` at each of 16 cycles
after a flip command, which fails the run when any one copy is held high.

Run 58 took the new RTL from synthesis on run 56's outline and bank views
(``make top-congestion top-images``, five threads).

=================================== ================ ================
Figure                              Run 56           Run 58
=================================== ================ ================
top cells at synthesis              74,109           73,603
order unit cells at synthesis       48,037           47,664
registers at synthesis              15,144           15,152
cell area at synthesis (um2)        10,949.8         10,897.7
placed WNS, ideal clocks (ps)       -521.6           -428.1
placed TNS (ps)                     -320,779.1       -143,396.2
global-route overflow               2                1
=================================== ================ ================

Global routing of the placement ends with one overflow, on M4 inside the
order unit's fence at (238.8, 226.3) um. The worst placed path now runs from
the ingress unit's ``enq_queue[1]`` register into the write port of the
order unit's link file ``u_links_next`` (-428.1 ps), and the order unit's
one-cycle loops over the 64 queues remain the top's next cause to mend. The
picture of the placement is ``runs/pictures/top_run58.png``.

Not run: the tree, routing and sign-off of the top, and the placement
check on this placement.
