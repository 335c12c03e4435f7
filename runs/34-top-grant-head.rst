=======================================================
Run 34: Top, Event Copies Kept and Head Read at Grant
=======================================================

Run 33's misses were the round-robin pick into ``candidate_queue``, led
by a path that spent 250 ps in buffers from one event register to the
head compares. Its netlist showed why: the event copies, elements of one
array, had become one memory in synthesis and were merged into one set of
24 entry and 4 valid registers, as in run 26. Each copy is now a register
of its own generate block, and the netlist holds 192 entry and 32 valid
registers, one set for each group of 8 queues.

Two further changes go with it (commit 13a26da). A candidate's node is no
longer registered with the pick, through a select over the 64 queues, but
read in the grant cycle from its queue's head register by the candidate's
one-hot, as its successor already was. An assertion checks in every bench
run that this head equals the node that the picker chose, and it failed on
a copy that reads the successor register in its place (4 of 15 bench runs
passed). Each link file's row also looks up its ready bit on its own, and
the half read picks the result, so the row of the file at the far end of
the unit no longer crosses it before the lookup. The top synthesizes to
50,289 logic cells, and coverage and mutants pass (27 of 30, with the
three survivors of the README, and 20 of 20).

The build and views are those of run 33. The make of the placement stage
was stopped from outside while the placement's design repair ran; the
repair itself finished and wrote its database, and the stage was finished
from it with the flow's own steps (``do-3_5_place_dp do-3_place``) under
the same settings, then ``make top-timing``.

========================= ================ ================
Figure                    Run 33           Run 34
========================= ================ ================
top logic cells           50,567           50,289
registers                 14,051           14,215
standard cells placed     96,953           95,083
standard-cell area (um2)  13,860.9         13,883.6
repair start (ps)         -402.5           -236.2
repair end (ps)           -178.6           -22.9
placed WNS (ps)           -170.9           -17.4
placed TNS (ps)           -525.6           -54.1
endpoints below 0 ps      6                5
placed hold (ps)          +20.0            +18.9
========================= ================ ================

.. code-block:: text

       0* | ... | -236.246 |   -20464.5 |   -88330.0 |   1012 | u_ingress.ing_be\[55\]$_DFFE_PP_/D
    final | ... |  -22.854 |    -3587.4 |      -64.4 |      4 | cmt_data[511]

No order unit path misses. The worst ends of the families that led the
earlier runs now read:

================================================== ===========
End                                                Worst (ps)
================================================== ===========
``candidate_queue``                                +20.2
``candidate_any``                                  +20.0
``rotate_mask``                                    +21.1
``succ_ready``                                     +58.8
``ord_release_valid``                              +104.4
``u_commit.read_slot`` (from ``cmt_ready``)        +10.1
================================================== ===========

The misses that remain are the commit port's select, from the read pointer
to four ``cmt_data`` outputs (-17.4 ps), and one scan lockup latch into
bank 2's scan input (-6.5 ps). Each pointer bit drives the select of 632
output bits through ten buffers:

.. code-block:: text

     68.1   68.1 ^ u_commit.read_slot[4]$_SDFFE_PN0P_/QN (SDFHx3_ASAP7_75t_SL)
    ...
     26.5  355.7 ^ load_slew6035/Y (BUFx6f_ASAP7_75t_SL)
     16.0  371.6 v _24486_/Y (OAI22x1_ASAP7_75t_SL)
     45.5  417.1 v _24493_/Y (OR4x2_ASAP7_75t_SL)
    ...
     34.0  539.5 v output1569/Y (BUFx2_ASAP7_75t_SL)
    -17.4   slack (VIOLATED)

Copies of the read pointer, each for a part of the line, would shorten this
fan-out, but each copy adds loads to ``cmt_ready``, whose path to the
pointer has only 10.1 ps left; this was not tried. The commit outputs had
about 260 ps to spare with the port register (run 29), so the select now
uses the commit port's output budget, and the tree stage will show whether
repair holds it.

Run 34 is one placement. Run 35 places the same netlist on the tree-stage
bank views of run 29, as a second sample. No tree stage or global route was
run on this placement.
