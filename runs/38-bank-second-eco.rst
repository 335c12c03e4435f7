=================================
Run 38: Bank, Second ECO Round
=================================

Run 32's full-mode ECO left the bank with setup -7.7 ps at sign-off and
one M3 spacing marker between ``VSS`` and ``_08825_`` at (73.505,
31.320) um. A second ECO round was tried on run 32's database (commit
7375326, ``make bank-eco2``, six threads, flow variant ``eco2``): the
same repairs, the wires taken off every signal net named in run 32's
remaining routing violations, and the incremental mode, which keeps the
wires of every other net.

The slew repair stopped on a net whose global route reached 10 of its 11
pins, the first time on the guides stored in run 32's database and the
second time after a fresh global route of every net:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18767/Y' and net 'net18758' at grid (74385, 80085): found route to 10 pins, expected 11

With the slew repair left out (run 32 had left slew misses only at clock
leaf buffers, which it does not touch), setup and hold repair changed 20
cells: 18 setup endpoints, -7.72 ps before and +7.87 ps after on the
flow's two-corner reading of run 32's extraction, and 6 hold buffers.

.. code-block:: text

   worst slack max -7.72
   worst slack max 7.87
   worst slack min 10.05
   [INFO FLW-0950] 20 cells new, moved or resized, wires taken off 0 further nets
   [INFO FLW-0960] 2 nets in the source's routing violations, wires taken off 1 signal nets

The detailed route made it worse. Its initial round, which keeps every
wire and routes the 20 cells' nets and ``_08825_``, left 601 violations,
and its first window round, which routes every net of each window again,
left 1,939 in 47 minutes, so the rounds stopped there:

.. code-block:: text

   [INFO FLW-0951] new nets routed, 601 violations
   [INFO FLW-0952] round 1, 1939 violations
   [INFO FLW-0954] detailed route ended with 1939 violations

As in run 19's ECO, the incremental mode's new nets short onto the kept
wiring, and the router does not clear them in the rounds that a session
allows; only the full mode, which routes every net again (2 h 46 min in
run 32), has given a bank near clean. The round was not taken further, no
sign-off ran on it, and the stage was taken out of the flow again. Run
28's bank stays the product bank, and run 32's the best ECO result.
