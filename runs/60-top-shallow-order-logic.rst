===========================================
Run 60: Top with Shallower Order-Unit Logic
===========================================

Run 58 left almost every failing endpoint of the placed top inside the order
unit: the 64-queue pickers (``rotate_mask``, ``candidate_onehot``,
``candidate_any``), the tail registers and the write port of the link file
``u_links_next``, whose worst path began at the ingress unit's
``enq_queue``. The order unit's logic was made shallower without a change of
its behaviour in any cycle:

- the link files' write rows and the enqueue's one-hot are registered one
  edge ahead from the ingress unit's oldest write (``enq_queue_next``), so
  ``enq_queue`` no longer reaches the register files or the tail enables;
- each picker's one-hot and next rotation come from prefix ORs of both
  rounds, and the successor's bank is sorted ahead of the grant;
- the update cycle's event compare is registered (``update_event``), the
  look-ahead's last known node is taken from the row or enqueue that joins
  it, and the ready lookups select from this cycle's ready bits
  (``node_ready_now``).

Each new or re-formed value has an assertion that ties it to its former
direct form. The bench passes 15 of 15 runs, coverage is 1,409 of 1,409
lines and 493 of 493 branches, and a per-cycle trace of 58 register groups
of the order unit is identical to that of the previous RTL in all twelve
bench tests. The mutants are caught 26 of 30 and 19 of 20 control mutants.
The surviving control mutant holds the successor-ready term of
``candidate_succ_ready`` at 0. By reasoning the term is redundant, because a
set ``succ_ready`` bit implies the ready bit of its node from the same
lookup at the same edge, but this was not proved.

Timed on the order unit alone after synthesis (SS, ideal clocks, no wire
load, late derate 1.09), the pickers gained 40 to 60 ps and the write port
and tail paths 85 to 510 ps. The loops that begin at a link file's read
output gained least: ``succ_ready`` reads +208 ps and ``read_node_a``
+304 ps there, because the register file's output arrives 248 ps into the
cycle and the 256-way ready select follows it.

Run 60 took the new RTL from synthesis on run 56's outline, with the bank
views written from run 57's ECO database by the new check-arc method
(``make top-congestion top-images``, five threads).

=================================== ================ ================
Figure                              Run 58           Run 60
=================================== ================ ================
top cells at synthesis              73,603           74,680
order unit cells at synthesis       47,664           48,733
cell area at synthesis (um2)        10,897.7         11,013.8
WNS after legalisation, before      -841.2           -499.9
repair (ps)
setup endpoints failing then        2,453            1,414
placed WNS, ideal clocks (ps)       -428.1           -156.6
placed TNS (ps)                     -143,396.2       -58,259.8
global-route overflow               1                13
=================================== ================ ================

The worst placed paths now end at ``u_order/read_valid_a`` (-156.6 ps),
``look_last`` (-145.2 ps) and ``succ_ready`` (-142.3 ps), all behind the
link files' read. The failing endpoints are mostly ``u_ingress.ing_data``
(169), the ``cmt_data`` outputs (89), ``succ_ready`` (62) and the pickers
(119). Registering the link file's row before the ready lookup and the
look-ahead would clear the read loops, but rows would then arrive one edge
later, which changes the look-ahead's rules and the datasheet's bounds.
Global routing of the placement ends with 13 overflows, 7 of them on M4.
The placement's picture is ``runs/pictures/top_run60.png``.

The ``scan_out`` ports lie up to 391 um from their drivers after placement,
and their nets reach 0.12 to 1.09 ns of slew at SS.
The placement's design repair passed over them, as the bank's ECO found for
its own output ports (run 59).

Not run: the tree, routing and sign-off of the top, and the placement
check on this placement.
