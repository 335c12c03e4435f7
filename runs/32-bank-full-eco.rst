===========================
Run 32: Bank, Full-Mode ECO
===========================

The ECO stage (``make bank-eco``, six threads, flow variant ``eco``) was
run on run 28's routed bank in its full mode: slew, load, setup and hold
are repaired on the extracted parasitics, the new and resized cells are
placed with the others locked, and every signal net is routed again from
new guides with the flow's own schedule of six detailed rounds. The
previous session's attempt was cut off in its second round, so this is
the first full-mode ECO that finished.

.. code-block:: text

   worst slack max -26.83
   [INFO RSZ-0034] Found 164 slew violations.
   [INFO RSZ-0038] Inserted 169 buffers in 154 nets.
   [INFO RSZ-0094] Found 94 endpoints with setup violations.
   [INFO RSZ-0046] Found 181 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 183 hold buffers.
   worst slack max 6.43
   worst slack min 10.01
   [INFO FLW-0950] 418 cells new, moved or resized, wires taken off 42585 further nets

The detailed route took 2 h 46 min and 17.5 GB beside two top runs and
ended one violation short of clean:

============================ ========== ==========
Round                        Run 28     Run 32
============================ ========== ==========
first pass                   20,180     20,612
round 0                      4,809      4,908
round 1                      3,916      3,976
round 2                      177        141
round 3                      30         2
round 4                      2          1
round 5                      0          1
============================ ========== ==========

The flow's final report, on its own extraction of the new wiring, read
-15.65 ps at ``u_buffer.u_return_gate.u_icg/ENA`` (total -112.2 ps) and 17
slew misses, worst 14.6 ps over the limit. The setup repair's 6.43 ps was
judged on run 28's parasitics, which the new route does not keep.

Sign-off
--------

Sign-off was run on the ECO bank from a scratch checkout whose
configuration named the ``eco`` database and GDS (every check but lock,
bench, coverage and mutants, whose inputs the ECO does not change;
``-j 3``, 36 minutes). Against run 28's bank:

============ =============================== =================================
Check        Run 28                          Run 32
============ =============================== =================================
slack        setup -26.8 ps, 17 endpoints    setup -7.7 ps, 15 endpoints,
                                             78.6 ps in all (``b1_addr[39]``
                                             to ``u_tracker.pred_wait[30]``)
electrical   138 slew pins at SS, worst      17 at SS, 12 at TT and FF, all
             196 ps                          clock leaf buffer inputs, worst
                                             94.6 ps at
                                             ``clkbuf_leaf_102_clk_regs/A``
routing      pass                            1 M3 spacing marker between
                                             VSS and ``_08825_`` at
                                             (73.505, 31.320) um
drc          pass                            pass
lvs          pass                            pass
gatesim      24 of 24                        24 of 24
ir           pass                            pass
============ =============================== =================================

The ECO bank is better on slack and slew and one marker short on routing.
It was not adopted as the bank that the top and the views take, because
the top's run 31 and run 36 are placed and routed on run 28's bank and
views, and because the one routing marker would turn a passing check into
a miss. The ECO's remaining slew misses lie on clock nets, which its
repair does not touch.
