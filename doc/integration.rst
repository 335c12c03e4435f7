====================================================
Kunzite-IWT Write-Ordering Slice: Integration Notes
====================================================

1. Design
=========

Kunzite-IWT is the inbound write-ordering home slice of the server I/O die,
one for each x16 coherent accelerator port. It is handed over as the top
``iwt_top``, which holds four copies of the hardened bank ``iwt_bank``
(``u_bank0`` to ``u_bank3``) and 22 SRAM macros, in ASAP7 for 900 MHz at
SS 0.63 V 100 C under the long-life aged grade. The port behaviour is given
in the *Kunzite-IWT Interface Specification* and the structure in the
*Kunzite-IWT Write-Ordering Slice: Datasheet*. These notes give what the
chip integrator needs to place, clock, reset, test and supply the slice.

The slice is not signed off, and section 10 lists what stays open. Every
figure below names the run in ``runs/`` that gave it, or is marked as a
limit (``signoff/*.limits.toml`` and the Statement of Work: Kunzite-IWT
Long-Life Closure, section Targets) or as a plan value (the datasheet and
the flow's scripts). The kit's SRAM and register-file views are typical
only and are timed with derates of 0.90 and 1.10 (1.14 when aged at SS), so
every timing, power and IR figure of a built level rests on them and is an
estimate. Such figures are marked "est.".

2. Outline and Pins
===================

2.1 Outline
-----------

The top is a near-square die with one bank in each quadrant and a cross
between them, a horizontal spine of 150 um and a vertical channel of 120 um
(plan values). ``flow/iwt_top/outline.tcl`` makes the core two bank widths
and the channel across and two bank heights and the spine up, rounded to
whole sites and rows, inside a ring of 1.08 um. Standard cells stand only in
the cross. The outlines that matter to integration are listed below.

======================== ================ ================ ====== ===========================================
Outline                  Bank die (um)    Top die (um)     Aspect Source
======================== ================ ================ ====== ===========================================
current flow settings    131.004 x 128.25 424.17 x 448.74  1.06   bank final in run 65, top routed in run 64
======================== ================ ================ ====== ===========================================

On the current settings the spine runs from y = 129.33 to 319.41 um and the
channel from x = 132.16 to 292.18 um of the die (run 56). The banks
stand as listed below, so that every bank's port edge faces the spine.
``scripts/check_floorplan.py`` holds the quadrants, the orientations and the
pin edges in CI.

============ ============ =========== ===========================
Instance     Quadrant     Orientation Port edge
============ ============ =========== ===========================
``u_bank0``  south-west   R0          north, on the spine
``u_bank1``  south-east   R0          north, on the spine
``u_bank2``  north-west   MX          south, on the spine
``u_bank3``  north-east   MX          south, on the spine
============ ============ =========== ===========================

The slice routes signals on M1 to M7 (limit, M1 to M6 inside the banks) and
its supply mesh on M8 and M9, so no layer over it is left to the die's own
routing.

2.2 Top pins
------------

Every pin of ``iwt_top`` stands on the die edge at the end of the spine or
the channel that faces its interface. Neighbouring pins of a row alternate
between the row's two layers, in the order given. The pin rows are listed
below (``flow/iwt_top/pins.tcl``), with the pin counts of the RTL's ports.

============== ======================================== ===== ===== ========= ==========================================
Group          Ports                                    Pins  Edge  Layers    Place on the edge
============== ======================================== ===== ===== ========= ==========================================
D2H            ``d2h_*``                                636   west  M4, M6    the spine's end, 1 um in from each bank;
                                                                              ``d2h_credit``, ``d2h_valid``,
                                                                              ``d2h_queue`` and ``d2h_tag`` in the
                                                                              middle, address, byte enables and data
                                                                              in two halves around them
Commit         ``cmt_*``                                636   east  M4, M6    the same on the east end, with
                                                                              ``cmt_ready``, ``cmt_valid``,
                                                                              ``cmt_queue`` and ``cmt_tag`` in the
                                                                              middle
Snoop          ``snp_*``                                59    north M5, M7    the channel's end, 1 um in from each bank
Configuration  ``cfg_*``                                108   south M5, M7    the channel's end, west of ``clk``
Clock          ``clk``                                  1     south M7        the middle of the channel, straight
                                                                              below the clock root (within 1 um)
Reset and scan ``rst_n``, ``scan_en``,                  18    south M5, M7    east of ``clk``, at the pitch of the
               ``scan_in[7:0]``, ``scan_out[7:0]``                            configuration pins
============== ======================================== ===== ===== ========= ==========================================

The D2H and commit rows spread 636 pins over the 148 um between the banks,
about 0.23 um apart and 0.47 um on each layer (plan values). The supply pins
are the M9 straps of section 6. The exact pin shapes are those of the
hand-off LEF (section 8).

2.3 Bank pins
-------------

A bank has every signal pin on the edge that faces the spine, its north
edge in its own frame, on M3 and M5 in turn, with ``clk`` on M5 at the
middle and the rows stopping 8 um short of each corner. The groups are
listed below from west to east in the bank's frame
(``flow/iwt_bank/floorplan.tcl``), with the pin counts of the RTL's ports.

=========================== ================================================== ===== ===========================
Part of the edge            Ports                                              Pins  Layers
=========================== ================================================== ===== ===========================
west half, from the corner  ``ing_addr``, ``ing_valid``, ``ing_entry``,        642   M3 and M5 in turn
                            ``ing_queue``, ``ing_tag``, ``ing_be``,
                            ``ing_data``, ``ing_ready``
west half, beside ``clk``   ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``, 60    M3 and M5 in turn, M3 next
                            ``cfg_*``, ``err_*``, ``flp_*``                          to ``clk``
middle                      ``clk``                                            1     M5
east half, beside ``clk``   ``ord_*``, ``snp_*``                               76    M3 and M5 in turn, M3 next
                                                                                     to ``clk``
east half, to the corner    ``ret_data``, ``ret_be``, ``ret_tag``,             643   M3 and M5 in turn
                            ``ret_queue``, ``ret_node``, ``ret_addr``,
                            ``ret_valid``
=========================== ================================================== ===== ===========================

The bank's supply pins are its M6 straps (section 6). The top ties
``cfg_bank_id`` of each bank to its number.

3. Clocks
=========

3.1 Clocks and modes
--------------------

The slice has one clock input. The clocks that sign-off times are listed
below (``constraints/iwt_top.sdc``, ``constraints/modes.sdc``).

============ ================================================ ========== ===================== =====================================
Clock        Source                                           Period     Modes                 Registers
============ ================================================ ========== ===================== =====================================
``clk``      port ``clk``                                     1.111 ns   ``func``,             every register outside the
                                                                         ``func_aged``         configuration block
``cfg_clk``  the kit clock gate in ``u_clock_divider``,       2.222 ns   ``func``,             AXI4-Lite slave and configuration
             generated with edges 1, 2 and 5 of ``clk``                  ``func_aged``         registers
``clk``      port ``clk``, ``scan_en`` high                   10 ns      ``shift``,            every register; the divider gate is
                                                                         ``shift_aged``        held open
============ ================================================ ========== ===================== =====================================

Setup uncertainty is 33 ps and hold uncertainty 10 ps on every clock, and
the clock transition limit is 50 ps (limits). The two functional clocks are
synchronous, so no path between them is a crossing, and no clock is
asynchronous.

3.2 Latency of ``clk``
----------------------

The port budgets of section 7 are measured from the mean arrival of each
clock at the slice's own registers, not from the ``clk`` pin. The die's
clock tree must therefore deliver ``clk`` to the pin early by the slice's
insertion delay, so that the registers on the far side of every port are
clocked at the mean arrival of the slice's registers. The Liberty views of
section 8 count that latency into their arcs. The insertion delay is
budgeted across both levels at SS in ``func_aged`` as listed below (plan
values, datasheet section 11; the total is the limit).

=============================== ======== ====================================================
Stage                           Budget   Built as
=============================== ======== ====================================================
port to root                    140 ps   a BUFx24 at the port and two more to the root on M7
root to each bank's ``clk`` pin 150 ps   two BUFx16f to each side on M6, a BUFx12f at each pin
bank's own tree                 260 ps   the tree builder's SLVT tree, a BUFx24 at the pin
top's register tree from root   410 ps   SLVT trees matched to the two rows above
margin                          45 ps
total to the latest register    595 ps   limit
=============================== ======== ====================================================

No built tree meets the budget yet. The figures of the routed top of the
current RTL (run 64, ``scripts/check_clocks.py insertion`` on both levels'
final databases, late arrivals in ``func_aged``) are listed below.

===================================== ================ ============ =============================================
Figure                                Value            Limit        Source
===================================== ================ ============ =============================================
``clk`` insertion, latest register    697.2 ps est.    595 ps       run 64 at SS, ``u_order/succ_valid[28]``
``clk`` skew across both levels       322.8 ps est.    100 ps       run 64 at SS, from ``scan_lockup_2_18``;
                                                                    241.2 ps at FF
``clk`` at the banks' registers       511.8 to         \-           run 64 at SS, about 115 ps inside each bank
                                      669.9 ps est.
``clk`` at the top's registers        374.4 to         \-           run 64 at SS
                                      697.2 ps est.
``cfg_clk`` insertion and skew        466.3 ps and     710 ps and   run 64 at SS
                                      3.7 ps est.      100 ps
===================================== ================ ============ =============================================

The integrator should take the latency from the delivered Liberty view of
the corner and mode used and balance the die's tree to it, rather than
from the budget.

3.3 ``cfg_clk`` and ``cfg_phase``
---------------------------------

``cfg_clk`` is made inside the slice by a kit clock gate on ``clk`` whose
enable is ``cfg_phase`` registered once. The die's clock controller must
drive ``cfg_phase`` high in every second ``clk`` cycle, so that every slice
and the AXI4-Lite fabric see the same divided edges: ``cfg_phase`` high in
cycle N gives a ``cfg_clk`` rising edge at the end of cycle N + 1. The
fabric must be clocked by that divided clock with the latency of the
slice's ``cfg_clk`` registers, because the 890 ps budget of the ``cfg_``
group is taken from their mean arrival. The flow hangs the divider gate on
the ``clk`` tree where the ``cfg_clk`` registers come nearest the median of
the ``clk`` registers. Run 44 read a ``cfg_clk`` insertion delay of
941.7 ps est. and a skew of 122.9 ps est. at SS, against 710 ps and 100 ps
(limits). ``cfg_phase`` itself is timed on ``clk`` with the ``cfg_`` group's
890 ps (section 7), and its register stands beside the south pins.

The ``cfg_phase`` register has no reset, so ``cfg_clk`` runs whenever
``cfg_phase`` toggles, in either reset. In the shift modes ``scan_en``
holds the gate open and the configuration registers shift on ``clk``.

4. Resets
=========

Both resets are synchronous and active low, and each is timed as an input
of its own clock. They are listed below (datasheet section 2.2,
``rtl/iwt_reset_tree.sv``).

============= =========== ===================================== ========================== =======================
Reset         Clock       Path inside the slice                 Effect                     Shortest pulse
============= =========== ===================================== ========================== =======================
``rst_n``     ``clk``     two register stages to the top's      the top from the third     4 ``clk`` cycles
                          logic, one more to each bank's        edge that samples it low,
                          ``rst_n``                             the banks one edge later
``cfg_rst_n`` ``cfg_clk`` none, straight to the configuration   from the first ``cfg_clk`` one ``cfg_clk`` edge
                          registers                             edge that samples it low
============= =========== ===================================== ========================== =======================

The two resets are independent, and they may be asserted and released in
any order. What each does alone is given in the Interface Specification,
section 6. The points below concern the integrator:

- at power-up ``clk`` must run and ``cfg_phase`` toggle while both resets
  are low, because ``cfg_rst_n`` acts only at a ``cfg_clk`` edge and the
  ``cfg_phase`` register, like the reset tree's registers, has no reset of
  its own;
- the top leaves reset at the second edge after the first edge that samples
  ``rst_n`` high, and the banks one edge later. The banks then clear their
  bias caches in 256 cycles, and the first ``d2h_credit`` is high in the
  261st cycle after the first cycle in which ``rst_n`` is high;
- the D2H sender and the snoop responder must reset their credit and
  request state with ``rst_n``. The host's snoop request credits count from
  the first cycle in which ``rst_n`` is high;
- a scan shift leaves every register in an arbitrary state, so both resets
  must follow it before functional traffic.

5. Scan
=======

Every flop of both levels is a scan flop, and the top has eight chains,
each passing through one chain of every bank. The chains and their ports
are described below (datasheet section 12.1, ``flow/common/scan_*.tcl``).

======================== =====================================================================
Item                     Value
======================== =====================================================================
ports                    ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en``, south edge, M5 and
                         M7
chain N                  ``scan_in[N]``, chain N of ``u_bank0``, ``u_bank2``, ``u_bank3`` and
                         ``u_bank1``, a lockup latch, the top's piece N, ``scan_out[N]``
order of the top's flops a closed space-filling curve from the ``scan_in`` pins, cut into
                         eight equal pieces, the flops of one gated clock kept together
shift                    ``clk`` at 10 ns with ``scan_en`` high; every clock gate and the
                         ``cfg_clk`` divider gate is held open
lockup latches           ``DLLx1``, open while its clock is low, wherever a chain passes from one
                         clock net to another; none between banks and none before ``scan_out``
inversion                the scan flops have an inverting output only, so a chain inverts once
                         for each flop in it
port timing in shift     every port 40% of the 10 ns period outside the slice (plan value)
======================== =====================================================================

``scan_en`` is held constant in every sign-off mode, low in the functional
and high in the shift modes, so no path from it is timed as a changing
signal. The flow buffers it in two levels by location. The tester must
therefore let it settle for a shift period on either side of each change.
The RTL holds the series of the banks, so every bank's scan inputs are the
same in the RTL, the netlist and the layout.

The length of each chain is written by the stitching into
``scan_chains.txt`` beside the built database, and no run of ``runs/``
records it for the current design. Run 37's routed top shifted 8 of 8 chains
through both levels (``scripts/scan_shift.py``), and run 43 holds 356 lockup
latches.

6. Supply
=========

6.1 Pins and grid
-----------------

The slice has one supply, ``VDD`` and ``VSS``. The top's supply pins are
its M9 straps, which the die's bumps feed. The grids of both levels are
listed below (``flow/iwt_top/pdn.tcl``, ``flow/iwt_bank/pdn.tcl``).

===== ============ ===============================================================================
Level Layer        Straps
===== ============ ===============================================================================
top   M9 (pins)    vertical pairs, 1.6 um wide, 8.4 um apart, a pair every 20 um from 5.0 um
top   M8           horizontal, as M9
top   M7           0.544 um, a pair every 10.8 um, landing on the banks' M6 straps
top   M5, M6       the cross's straps at 5.4 um, M5 offset to clear the register files' pins
top   M1, M2       rails along the rows
bank  M6 (pins)    0.288 um wide, 0.096 um apart, a pair every 5.4 um from 0.513 um
bank  M5           0.12 um at 5.4 um, offset to clear the SRAM pin edges; 0.216 um at
                   1.08 um over each SRAM
bank  M1, M2       rails along the rows
===== ============ ===============================================================================

The bumps stand 40 um apart for each rail and are the IR sources (plan
value), so every second M9 pair lies under a bump column. Note that the
sign-off IR check of the top feeds each net over all of its M9 pins,
because ``signoff/iwt_top.toml`` names no sources, so its drop holds for a
feed along every strap and not for bumps 40 um apart.

6.2 IR share and power
----------------------

The static IR-drop limit of 2% per rail is shared between the levels, since
their drops add. The shares, the macro power they assume and the figures so
far are listed below.

================================= ================== ============================================
Figure                            Value              Source
================================= ================== ============================================
share inside a bank               0.5%               limit
share at the top                  1.5%               limit
power of each 64x256 line SRAM    6 mW               limit, 8 in the slice
power of each other macro         3 mW               limit, 14 in the slice
bank power at the workload        44.57 mW est.      run 65, sign-off power check
top power at the workload         254.4 mW est.      run 64, with each bank at its own run's power
bank drop                         0.454% est.        run 65, on ``VDD`` and ``VSS``
top drop                          0.86% on ``VDD``   run 64, at ``u_order/u_links_next``
                                  and 0.99% on
                                  ``VSS`` est.
================================= ================== ============================================

The workload is the testbench's sustained device-bias run over its steady
window (``test=workload``).

7. Timing Budgets by Interface
==============================

Each interface has one name prefix and one budget, the delay outside the
slice against the mean clock arrival of section 3.2. The budgets of the
functional modes are listed below (limits, ``constraints/iwt_top.sdc``).
Minimum input and output delays are 0 ps. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF.

================ ============================== ===== =========== ========= ========= ======================
Interface        Ports                          Edge  Clock       Input     Output    Left inside, of
                                                                  max       max       1,111 ps less 33 ps
================ ============================== ===== =========== ========= ========= ======================
D2H              ``d2h_*`` in, ``d2h_credit``   west  ``clk``     500 ps    500 ps    578 ps
Commit           ``cmt_ready``, ``cmt_*`` out   east  ``clk``     555 ps    555 ps    523 ps
Snoop            ``snp_*``                      north ``clk``     445 ps    445 ps    633 ps
AXI4-Lite        ``cfg_*`` but ``cfg_phase``,   south ``cfg_clk`` 890 ps    890 ps    1,299 ps of 2,222 ps
                 with ``cfg_rst_n``
``cfg_phase``    ``cfg_phase``                  south ``clk``     890 ps              188 ps
reset and scan   ``rst_n``, ``scan_in``,        south ``clk``     444.4 ps  444.4 ps  633.6 ps
                 ``scan_out``
================ ============================== ===== =========== ========= ========= ======================

The reset and scan ports take 40% of the period, as the bank's ports do,
and in the shift modes every port takes 40% of 10 ns. These two are plan
values of ``signoff/iwt_top.toml`` and the constraints, not locked limits. Every port reaches a
register inside the slice, and no path runs from an input port to an output
port. Inside the top each bank port gives 40% of the
period (444.4 ps) to the top's registers and spine wires and 60% to the
bank's own path (``constraints/iwt_bank.sdc``).

The port figures of the routed top of the current RTL are listed below
(run 64, at SS in ``func_aged`` unless a corner is named).

=============================== =================== ==================================================
Figure                          Value               Where
=============================== =================== ==================================================
worst output                    -172.8 ps           ``cmt_data[464]`` from ``u_commit.read_slot[1]``,
                                                    389 of 732 output endpoints failing
worst output hold               -11.4 ps at FF      ``scan_out[5]`` in ``func``
=============================== =================== ==================================================

8. Hand-off Views
=================

``make views`` builds both levels to GDS and then writes every view again
from the final databases, one ``openroad`` session of one thread for each
view and ``THREADS`` sessions at once. ``make view-files`` writes them from
databases that are already built (``BANK_RESULTS``, ``TOP_RESULTS``). The
views go to ``build/views/iwt_bank`` and ``build/views/iwt_top``, and
``scripts/manifest.py`` lists each file with its size and SHA-256, the
commit and the source databases in ``build/views/MANIFEST``. It fails if a
view is missing or empty. Note that the top's build reads the bank's own
abstract views, which ``bank-abstract`` writes, and the ``views`` target
names only ``bank-gds`` and ``top-gds``, so from a clean checkout
``make bank-abstract`` (or ``make signoff``) must run before ``make views``.
The views of each level are listed below.

=========================================== ===== ======================== ==========================================
File                                        Count Script                   Content
=========================================== ===== ======================== ==========================================
``LEVEL.gds``                               1     copied                   the final GDS
``LEVEL.lef``                               1     ``view_abstract.tcl``    abstract with occupied layers obstructed
``LEVEL.v``                                 1     ``view_abstract.tcl``    netlist without taps, fill and other cells
                                                                           that have no signal pin
``LEVEL_CORNER.spef``                       3     ``view_parasitics.tcl``  slow, typical and fast
``LEVEL_CORNER.lib``                        3     ``view_timing.tcl``      timing model, delay arcs without derates,
                                                                           check arcs derated (see below)
``LEVEL_CORNER_aged.lib``                   3     ``view_timing.tcl``      the same with the 4% aging derate
``LEVEL_MODE_CORNER.sdc``                   8     ``view_constraints.tcl`` the four modes at slow and fast, as the
                                                                           timer reads them on the built tree
=========================================== ===== ======================== ==========================================

The notes below apply to the views:

- the kit's extraction rules hold one model, so the three SPEF files of a
  level carry the same parasitics;
- the delay arcs of the bank's and the slice's Liberty views carry no
  derate. The reading mode derates them like any cell's delays
  (``-cell_delay``). One arc serves both the early and the late reading
  of a clock-to-output path, while flat timing takes each cell's early
  delay at the kit's smaller input capacitance. The slow and typical
  views therefore hold the late delays, 1 ps longer, and the fast view
  the early delays, 1 ps shorter. The aged slow and typical views' late
  delays are 4% longer already, on every cell, so the aged view is read
  with the OCV derates alone and the fresh view with the aged ones; aging
  slows late delays only, so the aged fast view's delay arcs are those of
  the fresh one;
- the check arcs of a view hold the level's own data path to each register
  and the level's own clock insertion to it, already derated as the grade
  times them in ``func_aged``. The data path takes the early derate (0.95)
  in a hold arc. The insertion is counted early (0.95) in a setup arc and
  late (1.09) in a hold arc, and a setup arc is written so that the reader's
  late check derate (1.09 at SS and TT and 1.05 at FF for the fresh view,
  1.05 for the aged view) brings it to the grade's figure. A view is
  therefore read with ``set_timing_derate -late -cell_check`` at that value
  and ``-early -cell_check 1.0``, as every cell of the kit, and needs no
  check derate of its own. Each latency carries a guard of 1 ps;
- every arc is written at each pair of a transition at the clock pin (0,
  10, 20, 40, 50 and 80 ps) and one at the other inputs (0, 10, 20, 40,
  80 and 160 ps), and indexed by them: a check arc by the clock pin's
  transition (``related_pin_transition``) and its own pin's
  (``constrained_pin_transition``), a clock-to-output arc and the clock
  pin's insertion by the clock pin's transition, and any other delay arc
  by its own input's. A reader interpolates between the points and
  extrapolates past the last ones;
- through a view, at transitions from 0 up to the grade's limits (80 ps
  on data pins, 50 ps at ``clk``), no input reads more slack than flat
  timing of the same level in ``func`` or ``func_aged`` at SS or FF,
  setup at an output at SS reads at most about 1 ps more, and hold at an
  output at FF reads no more. Hold at an output at SS and setup at an
  output at FF read more, since the arc at those corners holds the other
  side's delays: on the bank, by up to 26.0 ps (hold at SS) and 21.1 ps
  (setup at FF in ``func_aged``). Past the grade's limits the views
  extrapolate and can read more at the inputs too: at 240 ps on data pins
  the bank's inputs read up to 7.4 ps more hold slack in ``func_aged`` at
  SS, and at 150 ps on data pins and 100 ps at ``clk`` up to 0.16 ps more
  setup slack. The views read up to about 0.04 of the
  insertion less in ``func``, since their check arcs are aged. These
  figures are the bank's, timed alone by ``scripts/view_probe.py``
  (``make check-bank-views``) at seven pairs of transitions on run 65's
  final database with the views of run 66, whose record lists them; the
  setup excess at SS is 1.09 ps in ``func`` at 29 outputs whose port
  wires are long (``snp_req_valid``), whose wire delay the arc takes
  about 2 ps short. The project's case of one register behind buffer
  chains (``tests/test_view_checks.py``, eight pairs of transitions)
  reads no more slack through its view at the input, nor at the output
  for setup at SS and hold at FF, and up to 12.8 ps more for hold at the
  output at SS and 11.8 ps more for setup at the output at FF;
- the top's views contain the bank's own views of the same corner;
- the SDC files fix the port budgets on the mean arrival of the built tree,
  so they belong to that database alone;
- the chain description of section 5 is not among the views.

The bank's final database is the second pass of its ECO stage as
``make bank-eco`` builds it from a clean checkout (run 65). From it,
``make bank-abstract`` wrote the bank's LEF and its views of all three
corners, and ``make view-files`` the bank's 20 hand-off views, both with
the arcs indexed by the transitions at the bank's pins (run 66); timed
alone through the hand-off views, the bank reads the same figures as
above. The top's last final database (run 64, routed on run 63's bank
with views written at no transition) is no longer on hand and no later
top has reached its final database, so the top's hand-off views have not
been written with this writer, ``scripts/manifest.py``, which lists both
levels, has not been run on the bank's new views, and the ``views``
target itself, which builds both levels first, was not run.

9. Sign-off Status and Reported Figures
=======================================

The Statement of Work, sections Additional reporting and Hand-over and
acceptance, asks for the worst slack under the aged constraints and the
count of clock nets above the leaf level that lie below their layers, which
must be zero. The latest figures are listed below, at SS in ``func_aged``
unless a corner is named.

=================================== =========================== ============================= =======
Figure                              Bank (run 65)               Top (run 64)                  Limit
=================================== =========================== ============================= =======
verdict                             PASS                        none (run stopped)            PASS
worst setup slack                   +24.3 ps                    -458.9 ps, 5,264 endpoints    0 ps
worst hold slack                    +6.6 ps at FF               -132.5 ps at FF               0 ps
flat timing across both levels      \-                          setup -458.9 ps, hold         0 ps
                                                                -132.5 ps est.
clock nets above the leaf level     6 of 255                    53 of 125                     0
below their layers
slew over 80 ps at SS               0 pins                      11,237 pins                   0
SLVT share of cells                 8.0%                        16.6%                         35%
hold-buffer share of cell area      2.8%                        2.9%                          10%
=================================== =========================== ============================= =======

The bank's clock layers are M5 and M6 and the top's M6 and M7 (limits).
The work is accepted when both levels sign off under the aged set-up and
the clock-layer count is zero at both. The top's figures were timed
through run 63's bank views, written at no transition on their pins; the
top has not been timed through the bank's views of run 66 (section 8).

10. Open Items
==============

The items that stay open at hand-over are listed below. Each miss of a
sign-off check stands in ``signoff/pending`` with its figure.

=== ======================================================== ====================================================
No. Item                                                     State
=== ======================================================== ====================================================
1   bank sign-off                                            signed off on the final database (run 65); its
                                                             clock-layer count is 6, against 0
2   bank built from the current RTL                          final database and views from a clean checkout
                                                             (run 65)
3   top sign-off                                             open on DRC, LVS, slack and electrical; routing,
                                                             clocks, levels and the constraint checks not
                                                             reported before the run was stopped (run 64);
                                                             the top's recorded figures are run 44's
4   top on the current outline                               routed on run 62's tree with no repair after it:
                                                             22,044 router violations, setup -458.9 ps and hold
                                                             -132.5 ps (run 64)
5   clock insertion and skew                                 above 595 ps, 710 ps and 100 ps at both clocks
                                                             (section 3)
6   clock nets below their layers                            6 of 255 at the bank (run 65) and 53 of 125 at
                                                             the top (run 64), against 0
7   setup at FF through the views                            105.8 ps at ``u_clock_divider.phase`` from
                                                             ``cfg_phase``, where flat timing reads 85.9 ps on
                                                             the same path, which touches no bank; not traced
                                                             (run 64)
8   top starting utilization                                 10.1% against its 10.0% target (run 64)
9   one queue into one bank                                  491.0 writes per 1000 cycles against 500 once
                                                             ``cmt_ready`` rises on full entries (bench
                                                             ``test=onebank``)
10  wait of a head beside a stream in bank order             at most 19 cycles from ``d2h_valid`` to ``cmt_valid``
                                                             (Interface Specification, section 4.3), reached by a
                                                             write in the third cycle of a stream into a queue
                                                             other than the one granted last. Bench
                                                             ``test=workload`` checks its heads against that
                                                             bound but sends none there, and no bound is stated
                                                             beside heads of further queues
11  pipeline model of consecutive grants                     not run (datasheet section 9.3)
12  hand-off views                                           the bank's written by ``make view-files`` with arcs
                                                             indexed by transitions (run 66); the top's not
                                                             written with them, since no top database is on
                                                             hand (section 8); not through ``make views``
13  IR sources at the top                                    sign-off feeds every M9 strap, not the bumps 40 um
                                                             apart, since no sources are named (section 6.1)
14  scan chain description                                   written beside the built database, not among the
                                                             views (section 5)
15  ``make views`` from a clean checkout                     needs ``make bank-abstract`` first (section 8)
16  top on the bank from a clean checkout                    not built: the top of run 64 stands on run 63's
                                                             bank, and no run has taken the top from a clean
                                                             checkout to its final database; run 66 placed it
                                                             from a clean checkout (setup -156.5 ps with ideal
                                                             clocks) and built its tree, global route (no
                                                             overflow, setup -526.4 ps) and detailed route
                                                             (22,423 violations) on run 66's views, to a final
                                                             database (setup -573.0 ps in the flow's report)
                                                             that is not yet signed off
17  views against flat timing at the outputs                 one delay arc serves both readings of a clock-to-
                                                             output path: on the bank, hold at an output at SS
                                                             reads up to 26.0 ps more slack through the view
                                                             and setup at an output at FF up to 21.1 ps more;
                                                             setup at SS up to 1.09 ps more at 29 outputs with
                                                             long port wires (run 66, section 8)
=== ======================================================== ====================================================
