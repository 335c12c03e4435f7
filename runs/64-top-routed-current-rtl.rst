==========================================
Run 64: Top Routed on the Current RTL
==========================================

Runs 54 to 62 took the top on the current RTL no further than global
routing, so neither the snoop-response mend nor the views' derated check
arcs had been signed off on a routed top. Run 62's repair after global
routing did not end in 3.7 hours. This run takes run 62's tree stage
(``4_cts.odb``, run 60's placement) through global and detailed routing
with no repair after the tree, writes the final database and GDS, and
signs the top off on the bank's final database and views (run 63).

Flow
----

``make top-grt top-route top-final top-gds`` with the upstream databases
held (``make -o``), the repair after global routing off
(``TOP_SKIP_INCREMENTAL_REPAIR``, ``flow/iwt_top/route.mk``), and the
views of run 63's bank copied into the top's build before global routing.
The tree stage's hold buffers are run 62's, repaired against run 57's
bank views.

=================================== ===============================
Figure                              Run 64
=================================== ===============================
global route                        39 min on 8 threads, 0 overflow,
                                    2.915 m of wire
global-route WNS (flow's timer)     -423.0 ps
first detailed route                74,704 violations (31.7 min)
after repair round 1                24,923
after repair round 2                22,044
detailed route                      94 min on 10 threads, 48.9 GB
                                    at its peak
final WNS, TNS (flow's timer)       -458.9 ps, -470.5 ns
setup and hold misses (flow)        3,251 and 628 endpoints
slew misses (flow)                  11,227 pins
instances in the final database     161,552
=================================== ===============================

The detailed router's peak rose from run 44's 34.2 GB to 48.9 GB on ten
threads, over the machine's 47 GB of memory, and about 2 GB went to swap.
Its violations stand over the order unit's fence in the middle of the
spine, and in smaller groups over the ingress unit at the west end and
the commit unit at the east end, as the picture
``runs/pictures/top_run64.png`` (the flow's own view of the final
database, reduced to 96 colours) shows as white crosses. The remaining
violations by type:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22044.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    680      0    416      0     44      0     29      0
   EOL                  0   1147      0    692      0    591      0    110      0     11      0      2
   Metal Spacing      180    508      0   2464      0    469      0     84      0      9      0      2
   Short                0   1731    100   1048     15    902     14    122      2     30      1      1
   eolKeepOut           0   4512      0   2231      0   2839      0    528      0     51      0      6

Net names in the final netlist
------------------------------

The first sign-off of the final database stopped in every check that reads
its netlist (rtl, equiv, structure, crossings, gatesim, power, ir):

.. code-block:: text

   ERROR: Cannot add cell `\clk_east' because a signal with the same name
   was already created

The clock trunk (``flow/iwt_top/trunk.tcl``) names each of its buffers'
output nets after the buffer, and Verilog keeps nets and instances in one
namespace. No routed top had been signed off since the trunk came in (run
48). Its parasitics check failed on the same twelve nets (``clk_port``,
``clk_root_1`` and others), which it found without parasitics. The top's
final stage now renames each net that bears an instance's name
(``flow/iwt_top/final_report.tcl``, twelve nets here, each given the
suffix ``_net``) before it writes the final database, netlist and
parasitics; no wire or pin changes. The final stage was run again on the
same routed database.

Sign-off
--------

The first whole run (``signoff run signoff/iwt_top.toml -j 14``, signoff
1.6d) on the first final database ended in the netlist errors above. The
checks that read the netlist were then run alone on the renamed database
(``--only rtl,structure,crossings,equiv,gatesim,power,ir``) and all
passed. Equivalence, RTL and IR had pending rows from run 44, which were
removed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   FAIL  equiv        6 of 7 items passed
           fail pending/*: nothing fails under the pending row iwt_top:equiv: remove the row
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    4 of 4 items passed
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row iwt_top:rtl: remove the row
           note: not a full proof: 2 of 50144 compare points rest on 20000 random cycles (u_ingress.free[3][0], u_ingress.ing_data[242])
   PASS  power        3 of 3 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row iwt_top:ir: remove the row

The whole run was then made again on the renamed database
(``signoff run signoff/iwt_top.toml -j 12 --record``). It was stopped
after 1 h 57 min, before its ir, routing, clocks, sdc, constrained,
exceptions, levels, goals, faults and record checks had reported, so it
gave no verdict and recorded no figure; its routing check had run one of
its tiles (244 markers) and had not started the next in 92 minutes. Its figures
and those of the checks run alone are listed below. The trunk nets now carry their parasitics, so setup and
slew read worse than in the first run, whose timer took those twelve nets
as ideal wires: 5,264 failing setup endpoints at SS in ``func_aged`` in
place of 2,946, at the same worst slack.

============ ======== ==========================================================
Check        Result   Run 64
============ ======== ==========================================================
equiv, rtl   pass     every compare point proved but two of the RTL check's
                      50,144, which rest on 20,000 random cycles
gatesim      pass     24 of 24 items
power        pass     254.4 mW at the workload, each bank at the 44.57 mW of
                      its own run (run 63)
ir           pass     0.86% on ``VDD`` and 0.99% on ``VSS`` against 1.5%, both
                      at ``u_order/u_links_next`` (``--only`` run)
parasitics   pass     every net annotated (the first database had failed on
                      the twelve trunk nets that bore an instance's name)
corners      pass     17 of 17 items
macros       pass     11 of 11 items
slack        open     setup -458.9 ps in ``func_aged`` at SS (5,264 of 33,462
                      endpoints, 662.7 ns in all), from
                      ``u_order/succ_node[55][1]`` into
                      ``u_order/candidate_any[28]``; outputs -172.8 ps at
                      ``cmt_data[464]`` from ``u_commit.read_slot[1]`` (389 of
                      732); hold -127.8 ps at FF in ``func``, from
                      ``u_order/offered[63]`` into the scan input of
                      ``u_order/head_ready[63]`` (765 endpoints); clock pulse
                      width -116.6 ps at ``scan_lockup_4_36/CLK``
electrical   open     slew over 80 ps at 11,237 pins at SS, 2,616 at TT and
                      2,019 at FF, worst 641.9 ps at ``scan_lockup_4_36/CLK``:
                      four scan lockup latches take 570 to 642 ps of clock
                      slew; one pin over its capacitance,
                      ``u_order/_73913_/Y`` with 24.08 fF against 23.04 fF
lvs          open     1,943 shorts, ``VDD`` to ``VSS`` among them, from the
                      router's violations
drc          open     16 of 19 rule items fail in the 387 windows that the
                      deck ran on, most of them M4 spacing, bend and width
                      markers over the order unit
routing,     not      not reported before the run was stopped
clocks,      reported
levels
============ ======== ==========================================================

Own checks
----------

``make check-cells check-clock-layers LEVEL=top``,
``make check-clock-insertion CHECK_JOBS=3``, ``make check-flat-timing
CHECK_JOBS=2``, ``make aged-report CHECK_JOBS=2`` and ``make
scan-shift-top`` ran on the renamed final database with run 63's bank.

====================== ================================================ ======
Figure                 Run 64                                           Result
====================== ================================================ ======
flat timing            setup -458.9 ps (``func_aged``, SS), -406.9 ps   fail
                       (``func``, SS); hold -132.5 ps (``func_aged``,
                       FF); every mode misses hold
clk insertion, skew    697.2 ps and 322.8 ps at SS (524.7 ps and        fail
                       241.2 ps at FF), earliest ``scan_lockup_2_18``,
                       latest ``u_order/succ_valid[28]``
cfg_clk insertion      466.3 ps at SS, skew 3.7 ps                      pass
SLVT share             16.6% (24,806 of 149,222 cells)                  pass
hold buffers           2.9% (7,696 cells, 561.7 of 19,565.2 um2)        pass
starting utilization   10.1% (11,939.2 um2 over 118,129.0 um2 of rows)  pass
clock layers           53 of 125 nets above the leaf level below M6     fail
                       and M7, worst ``clk_u_bank1_net`` with 250.9 um
scan shift             8 of 8 chains shift clean in simulation of the   pass
                       final netlists of both levels
====================== ================================================ ======

The aged report reads the same worst setup (-458.9 ps) and hold
(-132.5 ps) through the bank's views as flat timing of both levels'
databases, and a larger total setup miss through the views (-685.7 ns
against -643.4 ns at SS). At FF the worst setup differs: the top through
the views reads 105.8 ps at ``u_clock_divider.phase`` from ``cfg_phase``,
where flat timing reads 85.9 ps on the same path. That path touches no
bank, and the cause of the 19.9 ps was not traced.

A probe outside the project's checks timed each of the 2,836 bank input
pins (all but ``clk``) once through the bank's views, as the worst path to
the pin, and once flat, as the worst path through it, in ``func_aged`` at
FF for hold. Through the views the top reads more hold slack than flat at
316 pins, by up to 12.8 ps at ``u_bank1/scan_in[7]`` and up to 2.6 ps at
data pins (``u_bank1/ing_data[271]``), most of them on ``u_bank1``. Every
bank input meets hold either way. The views' check arcs therefore do not
yet keep the top at or below flat timing at every bank input, which is
listed in ``signoff/pending``; the cause was not traced. The same probe
for setup at SS was stopped before it ended.

Hand-off views
--------------

``make view-files THREADS=4`` with the final databases held (``make -o``)
wrote the 40 views of both levels from run 63's bank and run 64's top in
one-thread sessions, and ``scripts/manifest.py`` listed them with their
sizes and hashes (``build/views/MANIFEST``). No view was read back into a
timing run of a die here.

What stays open
---------------

The top misses setup by 458.9 ps at the order unit's link-file read,
which only a further read stage in the RTL would clear, and its output
budgets at the commit port by 172.8 ps, since the register tree puts the
commit unit's registers about 587 ps into ``clk`` (run 62; 697.2 ps at
its latest register). Hold misses remain after the tree stage's repair
stopped at its 5% limit, and nothing repairs slew, hold or setup after the
tree. The router's 22,044 violations over the order unit give the LVS
shorts, the drc markers and the routing check's misses. Four scan lockup
latches take up to 642 ps of clock slew, which also fails their clock
pulse width.
