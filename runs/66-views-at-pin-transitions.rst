=================================================
Run 66: Views Indexed by the Transitions at Pins
=================================================

The view writer of both levels (``flow/common/view_checks.tcl``) read the
level's SDC without a driving cell, so every input and the clock pin had
no transition while ``write_timing_model`` ran. Each setup and hold arc
came out as one number, taken at no transition on its pin and on
``clk``, and each clock-to-output arc was indexed by its load alone.
Flat timing of the same netlist takes the transition that the driving
net gives a pin into the block's first cells and into its registers'
setup and hold times, and the view did not.

The writer now writes every arc at 36 pairs of transitions, 0, 10, 20,
40, 50 and 80 ps at the clock pin and 0, 10, 20, 40, 80 and 160 ps at
the other inputs, and ``flow/common/view_grid.py`` merges the 36 views
into one whose check arcs are tables over the clock pin's transition
(``related_pin_transition``) and their own pin's
(``constrained_pin_transition``), and whose clock-to-output arcs and
clock insertion are tables over the clock pin's transition and the load.
The clock's sinks and the delay arcs are written once for each clock-pin
transition (and each data-pin transition for arcs from data pins), and
the points between take them; this gives the same view byte for byte as
writing each point whole (the project's case, and the placed bank at the
slow corner, 12.4 minutes against 16.5). The routed bank's views of this
run were written point by point whole. An ideal clock, as in the
placed bank's view, reaches its sinks with the clock pin's transition.

Two more faults of the outputs came to light on the way and are mended
in the same change:

- one delay arc serves both the early and the late reading of a
  clock-to-output path, and the kit's cells load their inputs less in the
  early one, so a view written from the late delays read up to 11.8 ps
  more hold slack at an output in the case. The fast view now holds the
  early delays (an SDF whose late values take the early ones is read
  before its delay arcs are written), 1 ps shorter, and the slow and
  typical views the late delays, 1 ps longer;
- the bank's own view writer (``flow/iwt_bank/abstract.tcl``) read the
  bank's SDC, with its 4 fF load on every output, ahead of the
  parasitics, and ``write_timing_model`` then added those 4 fF to every
  load of its clock-to-output tables, about 5 ps at the bank's outputs at
  FF (``ret_data[369]``: 307.9 ps in the table at the probe's load against
  302.4 ps in the writer's own timing). The load is now cleared before
  the parasitics are read, as the hand-off views' writer already did.

The project's case
==================

``tests/test_view_checks.py`` holds the case of the request: a block
``iwt_bank`` with one ``DFFHQNx1_ASAP7_75t_R`` whose clock passes K
``BUFx2_ASAP7_75t_R`` and whose input passes N, with a buffer on its
output, timed with a 1,111 ps clock, 444 ps of input and output delay
and a propagated clock, once flat and once through its view. Slack in ps
in ``func_aged``, view less flat, before (the views written at no
transition, as the request lists them) and after:

============ ====== ============= ============ ======== ======== =======
Block        Corner Transition at Check        Flat     Before   After
                    d / clk (ps)
============ ====== ============= ============ ======== ======== =======
K 12, N 0    SS     80 / 50       setup at d   896.52   +2.64    -1.09
K 0, N 3     SS     80 / 50       setup at d   556.21   +8.58    -1.09
K 8, N 1     SS     80 / 50       setup at d   781.07   +9.85    -1.09
K 12, N 20   SS     80 / 50       setup at d   324.72   +10.90   -1.09
K 12, N 20   SS     150 / 50      setup at d   309.77   +25.85   -1.09
K 0, N 3     SS     80 / 0        setup at d   538.30   +26.49   -1.09
K 12, N 0    FF     0 / 50        hold at d    272.82   +11.24   -0.92
K 8, N 1     FF     0 / 50        hold at d    333.28   +11.25   -0.91
K 12, N 3    SS     80 / 50       setup at q   243.29   +18.73   -1.09
K 0, N 3     SS     80 / 50       setup at q   544.41   +18.27   -1.09
K 12, N 3    FF     80 / 0        hold at q    611.73   +4.47    -0.95
K 12, N 3    SS     80 / 50       hold at q    797.04   -4.49    +12.79
K 12, N 3    FF     80 / 50       setup at q   458.36   +17.61   +11.80
============ ====== ============= ============ ======== ======== =======

Over the five blocks of the case and eight pairs of transitions (80/50,
150/50, 80/0, 0/50, 0/0, 5/5, 30/45 and 60/15) the view reads 0.66 to
1.10 ps less slack than flat timing at the input in both checks at both
corners, and at the output for setup at SS and hold at FF. Hold at the
output at SS reads 3.0 to 12.8 ps more, and setup at the output at FF
1.9 to 11.8 ps more: that arc holds the other reading's delays. The last
two rows are that listed miss; the test asserts it apart as an expected
failure. The new test of the pairs of transitions fails on the writer
before the change (all four blocks) and passes after it, and a view
written at one pair of zero transitions is caught by a test of its own.

The bank
========

``scripts/view_probe.py`` (``make check-bank-views``) times the bank
alone, flat from run 65's final netlist and SPEF and through its slow and
fast views in a wrapper, with every data input at the clock edge and
every output wanted at it under 4 fF, at seven pairs of transitions on
its data pins and ``clk`` (80/50, 0/50, 80/0, 0/0, 5/5, 30/45, 60/15),
and counts the pins where the view reads more slack by over 0.01 ps. On
run 65's views as they were written before (worst over the pairs; the
rows that read no more, and hold at the outputs at SS and setup at the
outputs at FF, are left out):

========= ====== ====== ======= ========= ========== ====================== ========
Mode      Corner Check  Pins    View more Worst (ps) At                     d / clk
========= ====== ====== ======= ========= ========== ====================== ========
func      SS     setup  inputs  711       +22.18     ``ing_valid``          80/0
func      SS     hold   inputs  711       +6.06      ``flp_page[15]``       0/50
func      FF     setup  inputs  711       +26.74     ``ing_data[21]``       80/0
func      FF     hold   inputs  704       +3.84      ``ord_grant_entry[1]`` 0/50
func_aged SS     setup  inputs  711       +26.98     ``ing_data[87]``       80/0
func_aged SS     hold   inputs  711       +13.54     ``flp_page[15]``       0/50
func_aged FF     setup  inputs  711       +26.74     ``ing_data[21]``       80/0
func_aged FF     hold   inputs  711       +8.70      ``ord_grant_entry[1]`` 0/50
func      SS     setup  outputs 4         +0.42      ``snp_req_addr[27]``   80/50
func      FF     hold   outputs 709       +23.84     ``ord_ready_entry[1]`` 80/0
func_aged FF     hold   outputs 709       +23.84     ``ord_ready_entry[1]`` 80/0
========= ====== ====== ======= ========= ========== ====================== ========

Through the views of this run, written by ``make bank-abstract`` from
run 65's final database:

.. code-block:: text

   mode       corner  check  pins     timed  view more  worst (ps)  at                  data/clk  listed apart
   func       slow    setup  inputs   711    0          -           -                   -
   func       slow    setup  outputs  709    29         +1.09       snp_req_valid       5/5
   func       slow    hold   inputs   711    0          -           -                   -
   func       slow    hold   outputs  709    709        +26.03      ord_ready_entry[4]  80/0      yes
   func       fast    setup  inputs   711    0          -           -                   -
   func       fast    setup  outputs  709    709        +16.16      ord_ready_entry[4]  80/0      yes
   func       fast    hold   inputs   711    0          -           -                   -
   func       fast    hold   outputs  709    0          -           -                   -
   func_aged  slow    setup  inputs   711    0          -           -                   -
   func_aged  slow    setup  outputs  709    0          -           -                   -
   func_aged  slow    hold   inputs   711    0          -           -                   -
   func_aged  slow    hold   outputs  709    709        +26.03      ord_ready_entry[4]  80/0      yes
   func_aged  fast    setup  inputs   711    0          -           -                   -
   func_aged  fast    setup  outputs  709    709        +21.11      ord_ready_entry[4]  80/50     yes
   func_aged  fast    hold   inputs   711    0          -           -                   -
   func_aged  fast    hold   outputs  709    0          -           -                   -
   view_probe: FAIL: 29 pins read more slack through the view outside the items listed apart

No input reads more slack through the new views, in either check, mode
or corner, at any of the pairs. Hold at an output at FF reads no more.
The probe still fails on setup at SS in ``func`` at 29 outputs, by up to
1.09 ps at ``snp_req_valid`` at every pair: that output's port wire
carries 4.74 fF and 8.24 ps of wire delay at SS, and the view's arc
takes the path about 2 ps short, which its 1 ps guard does not cover. In
``func_aged`` the same arc takes the aged derate on the wire as well, and
reads 0.78 ps less than flat. These misses, and hold at the outputs at
SS and setup at the outputs at FF, stand in ``signoff/pending``
(``own:bank_views``). The three corners' views took 25 minutes side by
side, one session of three threads each, while the top was being placed.

Past the grade's limits the views extrapolate. At 150/50, 240/50, 80/80
and 150/100 the probe finds no more at the inputs in ``func``, but in
``func_aged`` 711 inputs read up to 7.40 ps more hold slack at SS
(``ing_data[276]``, 240/50), 689 up to 3.09 ps more at FF, and 121 up to
0.16 ps more setup slack at SS (150/100); the outputs read as within the
limits.

``make view-files`` then wrote the bank's 20 hand-off views from the same
database (its own extraction, the aged views among them), and the probe
through the hand-off slow and fast views gives the same table. The aged
views were not probed.

The top
=======

``make top-place`` placed the top from a clean checkout on the bank's
LEF (the views are read at the tree): floorplan and placement in 76
minutes at four threads, with the placement's repair at WNS -160.4 ps
and 1,023 failing endpoints after 33 minutes, and the detailed placement
at WNS -156.5 ps and TNS -36,191 ps with ideal clocks (run 60: -156.6 ps
and -58,260 ps). ``make top-cts`` then started the tree on this run's
bank views; its report after the tree reads WNS -678.3 ps and TNS
-1,307,951 ps, before its repairs. The stage stopped at the trunk's
balance with ``FLW-0945``: ``flow/iwt_top/trunk.tcl`` read the bank's
clock insertion from the view's ``min_clock_tree_path`` and
``max_clock_tree_path`` as one number, and these are now tables over the
transition at ``clk``. It now interpolates them at the mean transition at
the banks' clock pins (212.9 ps at 25 ps on the slow view, 206.8 ps at no
transition, against 205.8 ps in run 65's view), and the stage was started
again from the placed database. It then ran through in 51 minutes: the
trunk's balance put the banks' registers at 478.9 ps and the top's
median at 446.5 ps before its delay buffers, and hold repair found 4,932
endpoints and stopped at its limit of 5% of the cells in hold buffers
(7,693 buffers), ending at -81.6 ps and TNS -5,794 ps at
``u_clock_divider.phase`` (run 62: 7,696 buffers, 5,331 violations left). Global routing (``make top-grt``, eight threads, 41 minutes) followed on
the tree and ended with no overflow after its extra rounds (2.92 m of
wire). The stage's report reads setup -526.4 ps and TNS -511,916 ps
(run 64: -423.0 ps and -529,108 ps), hold -64.5 ps at FF, and hold
-217.3 ps at SS on a path from ``cfg_clk``'s ``u_config.clear_req[0]``
into ``clk``'s ``u_counters.clear_prev[0]``. The detailed route
(``make top-route``, ten threads) took 98 minutes and 48.9 GB at its peak,
and left 22,423 violations after its first route (73,428) and two repair
rounds (24,663, 22,423), against 22,044 in run 64. The final stage
(``make top-final``, 25 minutes) wrote the final database, netlist and
SPEF; its report reads setup -573.0 ps and TNS -669,125 ps at SS
(run 64: -458.9 ps), hold -73.8 ps at FF and -216.9 ps at SS, and a
static drop of 1.05% in its own analysis. The sign-off command, the own
checks and the top's hand-off views on this database, and its picture,
have not run in this run.
