================================================
Run 62: Top Tree and Global Route After Run 60
================================================

Run 60 placed the top on the current RTL at -156.6 ps with ideal clocks.
This run took that placement through the tree stage and into global routing
(``make top-grt``, four threads, the bank views of run 57's ECO database
written with derated check arcs), to learn what the tree and the routes
cost before the order unit's read paths are mended.

The tree stage built the register tree and the bank and SRAM clock nets as
before. The commit unit's registers sit about 587 ps into the tree, behind
the balance delay of the register tree, and the flow's own report after the
stage read setup -693.4 ps on a ``cmt_data`` output path, whose external
delay of 555 ps leaves no room for that insertion. Hold repair found 5,505
endpoints and stopped at its limit of 5% of the cells in hold buffers
(7,696 buffers), with 5,331 hold violations left:

.. code-block:: text

   [INFO RSZ-0046] Found 5505 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7696 hold buffers.
   [WARNING FLW-0995] hold repair stopped at 5% of the cells in hold buffers

Global routing needed 20 extra rounds and ended with no overflow (2.91 m of
wire). The setup repair on the global routes then started at -535.9 ps with
6,720 failing endpoints, worst into the order unit's ``candidate_queue``
and ``succ_ready``, and had reached -366.3 ps after 373 rounds, when the
run was stopped as not converging.

=============================== ============== ==============
Figure                          Run 60 placed  Run 62 grt
=============================== ============== ==============
setup WNS, func_aged SS (ps)    -156.6         -535.9
failing endpoints               1,414 (legal)  6,720
hold violations left            \-             5,331
hold buffers                    \-             7,696
global-route overflow           13             0
=============================== ============== ==============

Run 60's placement repair had put 63,444 buffers on 14,836 nets, most of
them chains of BUFx2 every 5 to 10 um along nets that fan out over the
order unit (eleven such buffers, about 290 ps, on the worst path). A trial
in an OpenROAD session of its own on run 60's placed database, with
parasitics from placement and ideal clocks, took the 1,263 chain buffers
off the 2,000 worst failing paths and repaired setup as the placement
does. That gave -231.8 ps and TNS -23,142 ps with 2,017 pins over their
slew limit, and a second design repair then gave -154.7 ps and TNS
-68,119 ps, against -156.6 ps and -58,260 ps before. The chains are
therefore not the lever, and the placement flow was left as it is.

No detailed route, extraction or sign-off was run. The top's output budgets
and the register tree's insertion do not fit together, the hold repair
needs more than its limit, and the order unit's read paths remain the
worst setup paths, so the next top run waits for those mends.
