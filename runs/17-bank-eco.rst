=================================
Run 17: Bank ECO, Not Finished
=================================

An ECO stage on the routed bank (``flow/iwt_bank/eco.tcl``, settings in
``flow/iwt_bank/eco.mk``) reads run 12's final database with the sign-off
parasitics at SS, repairs slew and capacitance, then setup and hold, places
the new and resized cells with the others locked, removes the wires of the
nets they touch and routes those again incrementally. It was run directly
on six threads, outside ``make``, into the flow variant ``eco``.

The repairs closed timing on the parasitics of the routed bank:

.. code-block:: text

   worst slack max -18.39
   tns max -328.67
   [INFO RSZ-0034] Found 751 slew violations.
   [INFO RSZ-0038] Inserted 918 buffers in 682 nets.
   [INFO RSZ-0046] Found 29 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   worst slack max 5.66
   tns max 0.00
   worst slack min 10.01
   [INFO FLW-0950] 1241 cells new, moved or resized, wires removed from 0 nets

The incremental detailed route did not converge in the time it had. It
started from 24,872 violations, against the 1,094 that run 12 left, and
stood at 18,587 after its first repair round of 56 minutes:

.. code-block:: text

   [INFO FLW-0951] new nets routed, 24872 violations
   [INFO FLW-0952] search and repair round 1, 18587 violations

The run, and two later attempts, were stopped to leave the machine's memory
to the top's sign-off, which had been stopped once by it. No repaired bank
was written, so the bank's sign-off misses (slew, setup, routing, DRC and
LVS) stay open, and the stage is not yet part of ``make``. That 1,241 cells
changed in the congested ingress corner, where run 12's violations were,
is the likely reason the route started so far from clean. Not checked.
