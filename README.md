# Kunzite-IWT

Kunzite-IWT is the inbound write-ordering home slice of a multi-socket server
I/O die. It takes device-to-host writes from one x16 coherent accelerator
port, one 64-byte line per cycle, and commits them to the host in the order
that each ordering queue and each line requires, sending a snoop-invalidate
first for writes to host-bias pages. It is built in ASAP7 for 900 MHz at the
slow corner with a long-life aging derate, as a top `iwt_top` with four
copies of the hardened partition `iwt_bank` and 22 SRAM macros.

![Top level after detailed routing](runs/pictures/top_run64.png)

The picture is the flow's own view of `iwt_top` after detailed routing on
the current RTL (run 64): the four banks in the quadrants, the spine across
the middle with the ingress unit at its west end and the commit unit at its
east end, and the order unit's fence in the channel at the centre, between
its two link register files. The white crosses are the 22,044 violations
that the detailed router left, most of them over the order unit.
`runs/pictures/bank_run65.png` shows the bank's final database, drawn by
`flow/iwt_top/image.py` from its DEF (run 65).

## Status

The bank `iwt_bank` is **signed off**: the sign-off command gives SIGNOFF
PASS on its final database as `make bank-eco` builds it from a clean
checkout (run 65). The top `iwt_top` is **not signed off**: it is routed on
the current RTL and on run 63's bank (run 64), and the sign-off command's
checks leave it open on slack, electrical, LVS and drc. The top has not
been routed on run 65's bank. The whole sign-off run on the final database was
stopped before its routing, clocks, levels, constraint and record checks
reported, so it gave no verdict. The bank's views are now written with
their arcs indexed by the transitions at the bank's pins (run 66); the top
was placed from a clean checkout and its tree, global route and detailed
route (22,423 violations) built on them to a final database (run 66,
setup -573.0 ps in the flow's own report), which the sign-off command
has not yet been run on. Each open item is listed with
its figure and run in `signoff/pending`.

- RTL: the commit of this README. The bench passes 15 of 15 runs, line and
  branch coverage is 100% at both levels (top 1,409 lines and 493
  branches, bank 313 and 105), and mutants are caught 26 of 30 (control
  19 of 20) at the top and 30 of 30 (20 of 20) at the bank. The surviving
  control mutant holds the successor-ready term of the order unit's
  `candidate_succ_ready` at 0. By reasoning that term is redundant, since a
  set `succ_ready` bit implies the ready bit of its node from the same
  lookup at the same edge, but this is not proved. A proof would need the
  rule that a node is enqueued only while no queue holds it, which the
  ingress and commit units keep, and the sign-off command's own proof of
  it stopped undecided. The one-bank release rate is 491.0 writes per
  kcycle against 500 (`signoff/pending`).
- Mutant survivors at the top: two of the other four are proved
  equivalent by `scripts/mutant_proofs.py`, which `make ci-tests` runs.
  The bias row's zero field inverted on a flip to device (survivor 6)
  reaches no output of `iwt_bank_lookup`, by its bit-level fan-out with
  the SRAM model mapped to flops. The tracker's sent select taken without
  `ord_ready_valid` at entries 16 and 48 (survivor 3) gives the unit's own
  outputs in every cycle from a start of zeros, by PDR on a miter. That
  proof assumes that no write is allocated at the edge after a reset
  edge, which the bank's `b1_valid` reset ensures. The remaining two, the
  valid term of the commit unit's `err_return` (survivor 11) and bank 3's
  stray-snoop register at the top (survivor 16), change an output, by
  analysis, only after an `rst_n` pulse shorter than the four cycles of
  the interface specification, section 6.1. A one-cycle pulse at the right cycle leaves a returned line
  or a snoop request between the top and a bank, and the slice then
  counts it in `ERR_RETURN` or `ERR_SNOOP` where the mutant reads 0. The
  bench does not drive such a pulse, because the interface forbids it and
  the bank's own checks fail on it (`iwt_bank_buffer` finds its idle
  return port non-zero after a pulse that meets a return).
- Snoop responses: the snoop arbiter passes a response on only for an id
  whose request has left the snoop port, and counts any other response as
  a stray in `ERR_SNOOP` (datasheet 6.4). The bench's `errors` run sends a
  response at every cycle from 12 before a host-bias write's request to 4
  after it, and while the request waits for a host credit.
- Check arcs: the bank's and the slice's views carry their own clock
  insertion and data paths in their check arcs already derated as the
  grade times them in `func_aged`, and are read with the same check
  derates as every cell (integration notes, section 8). Every arc is
  written at 36 pairs of transitions on the clock pin (0 to 80 ps) and on
  the other inputs (0 to 160 ps) and indexed by them, so that a view takes
  the transition that the reader gives each pin. At transitions up to the
  grade's limits (80 ps on data pins, 50 ps at `clk`), no input reads
  more slack through a view than flat timing in `func` or `func_aged` at
  SS or FF, in the project's case (`tests/test_view_checks.py`) and on
  the bank (`scripts/view_probe.py`, `make check-bank-views`, run 66),
  where the views written at no transition had read up to 27.0 ps more
  setup and 13.5 ps more hold slack. Past the limits a view extrapolates,
  and the bank's inputs read up to 7.4 ps more hold slack at 240 ps on
  data pins. At the outputs, one delay arc serves
  both readings: the slow view holds the late delays and the fast view
  the early ones, so hold at an output at SS reads up to 26.0 ps more
  slack through the bank's view and setup at an output at FF up to
  21.1 ps more, and setup at SS up to 1.09 ps more at 29 outputs with
  long port wires (`signoff/pending`). The bank's hand-off views are
  written the same way (run 66). The top has not been timed through these
  views yet: its last final database (run 64) stood on run 63's views and
  is no longer on hand.
- Clock slew: the bank's ECO stage repairs every clock net to the 50 ps
  clock transition less its 10% margin, and the tree report counts every
  tree pin against 50 ps.
- Bank (runs 61, 63 and 65): the ECO stage runs in two passes on the routed
  bank. The first pass, from the route stage's database, puts a root
  buffer ahead of the clock port's buffer copies, moves a clock buffer
  with one distant sink halfway to it, buffers output ports far from
  their drivers, and repairs setup 20 ps past zero and hold to 5 ps. A
  cell that holds a router marker at one of its own pins is mirrored in
  place, which cleared the M2 end-of-line pair that rerouting had kept
  (run 61). The second pass repairs on the first pass's extraction,
  because the router had taken new nets far from their global routes
  (8 pins over 80 ps in run 61). The incremental global route of each
  pass allows congestion from its start, as its closing route does. Run
  65 builds the bank from a clean checkout with `make bank-eco` (eight
  threads), and the sign-off command on the second pass's database gives
  SIGNOFF PASS with 27 checks: setup +24.3 ps at SS in `func_aged`, hold
  +6.6 ps at FF, clock slew at most 33.9 ps, no pin over 80 ps, static
  drop 0.454%, and routing, drc and LVS clean. The scan chains shift
  clean in simulation of the final netlist, and the views of all three
  corners were written from it. The own clock-layer check still finds 6
  of 255 clock nets above the leaf with more wire under M5 than their
  pins allow (`signoff/pending`).
- Core reset: the top's core reset is nine registers on one stage, one
  for each group of registers (three in the order unit), in place of one
  register that drove about 15,000 synchronous resets across the die. The
  bench's `resets` run fails when any one copy is held high.
- Top (runs 60, 62 and 64): the order unit's pickers, write port and
  ready lookups were made shallower with no change of behaviour in any
  cycle, and the current RTL places at -156.6 ps with ideal clocks (TNS
  -58,260 ps, against -428.1 ps and -143,396 ps in run 58). The worst
  paths lie behind the link files' read (`read_valid_a`, `look_last`,
  `succ_ready`), which only a further read stage would clear, at the
  cost of the datasheet's latency bounds. The placement's repair puts
  63,444 buffers on 14,836 nets, mostly chains of the smallest buffers in
  the order unit, and removing those chains on the failing paths and
  repairing again did not improve the slack in a trial on run 60's
  database (run 62's record). The tree stage stops its hold repair at its
  5% limit with 7,696 buffers (run 62). Run 64 routes that tree with no
  repair after it, since run 62's repair on the global routes did not end
  in 3.7 hours: global route with no overflow, detailed route to 22,044
  violations after two repair rounds. Sign-off on run 64's final database
  passes the function, equivalence, RTL, gate simulation, power, IR
  (0.99% at most against 1.5%), parasitics, macros and corners checks, and
  stays open on slack (setup -458.9 ps in `func_aged` at SS, hold
  -132.5 ps at FF), electrical (11,237 pins over 80 ps at SS), drc and
  LVS (1,943 shorts from the router's violations). Its routing, clocks,
  levels, sdc, constrained, exceptions, goals, faults and record checks
  did not report before the run was stopped. Flat timing of
  both levels' final databases gives the same worst setup and hold. The
  `scan_out` nets still get no buffering at placement.
- Acceptance (Statement of Work: Kunzite-IWT Long-Life Closure, section
  Hand-over and acceptance): not met. The bank signs off under the aged
  set-up and the top does not, and the clock-layer count is 6 at the bank
  (run 65) and 53 at the top (run 64), against 0.

## Targets and results

The targets come from the Statement of Work: Kunzite-IWT Long-Life Closure,
section Targets, and the figures from the runs named in the last column
(`runs/` holds their records).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Device-bias throughput, queues spread | 1000 writes per kcycle | 1000 | bench `test=workload`, signoff bench at the top, current RTL |
| Single-queue device-bias rate | 1000 writes per kcycle | 1000 over 10,000 cycles | bench `test=workload`, same run |
| Device-bias latency | at most 14 cycles | 13 | bench `test=latency`, same run |
| Host-bias rate against its bound | at least 0.9 | 1.00 (1000 of 1000) | bench `test=host`, same run |
| One queue into one bank, released | 500 writes per kcycle | 491.0 (missed) | bench `test=onebank`, same run |
| Bank cells at synthesis | about 26,000 | 30,030 (28,008 without buffers and ties, within sign-off's 52,000) | sign-off size check, current RTL |
| Top cells at synthesis | 104,000 in the locked limits | 74,680 (order unit 48,733) | top synthesis of run 60, current RTL |
| Top placed setup slack, SS `func_aged` | -55 ps or better | -156.6 ps (missed) | run 60, ideal clocks |
| Top global-route overflow | 0 | 0 on the current outline | run 64, after the tree (13 on the placement only, run 60) |
| Bank routed setup and hold, all modes | 0 ps | setup +24.3 ps at SS in `func_aged`, hold +6.6 ps at FF | sign-off slack on run 65's database |
| Bank clock slew | 50 ps | 33.9 ps at TT | sign-off clocks on run 65's database |
| Top routed setup and hold, all modes | 0 ps | setup -458.9 ps at SS in `func_aged`, hold -132.5 ps at FF in `func_aged` (missed) | sign-off slack and flat timing on run 64's database |
| Clock nets above the leaf below their layers | 0 | bank 6 of 255 (missed, run 65); top 53 of 125 (missed, run 64) | `scripts/check_clocks.py layers` |
| Static IR drop | 0.5% bank, 1.5% top | bank 0.454% on VDD and VSS (run 65); top 0.86% on VDD and 0.99% on VSS (run 64) | sign-off ir |
| SLVT share of cells | at most 35% | top 16.6% (run 64); bank 8.0% (run 65) | `scripts/check_cells.py` |
| Hold-buffer area | at most 10% | bank 2.8% (1,860 buffers, run 65); top 2.9% (7,696 buffers, run 64) | `scripts/check_cells.py` |
| Top starting utilization | 10.0% (datasheet 10.2) | 10.1% (11,939 um2 over 118,129 um2 of rows) | `scripts/check_cells.py`, floorplan of run 64 |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | signoff mutants at the top, current RTL |
| Mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff mutants at the bank, current RTL |
| Line and branch coverage, both levels | 90%, 90% | 100% and 100% at both levels | signoff coverage, current RTL, in CI |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It compares the locked limits, runs the design, bench, coverage and mutant
checks at both levels, takes the bank through placement with its scan chains,
its early sign-off and floorplan check, writes the placed bank's views,
synthesizes the top for its early sign-off, floorplans the top for its
floorplan check, and runs the project's own tests.
`make signoff` takes both levels to GDS and runs the sign-off command and the
own checks at both levels, and `make views` collects the hand-off views.
`make signoff` exits non-zero and names the failed steps while a sign-off
run ends in FAIL or an own check misses; the own checks' misses stand in
`signoff/pending` too. From a clean checkout the bank reached its final
database in about four hours at eight threads (run 65). The bank's three
views take about 25 minutes side by side (run 66). The top has not been
built in one run from a clean checkout: its route of run 64 started from
earlier runs' databases (runs 60 and 62). From a clean checkout its
placement took 76 minutes at four threads (run 66), and its detailed
route took 94 minutes on ten threads and 48.9 GB of memory (run 64).
Other targets are listed by `make help`. `make model` runs the Murphi
models and `make model-tests` their rule-removal tests (both outside CI).

Tools: the installed sign-off command `signoff`, which this project needs
and which alone decides sign-off, OpenROAD and OpenSTA (`sta`),
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
`rumur` (Debian) for the protocol models.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | datasheet (`plan.rst`), interface specification, integration notes, plan review record |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` own SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC of both levels and the generated grade set-up |
| `flow/` | flow library and per-level setup, floorplan, power, clock and abstract scripts |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | the project's own checks and the layout picture script |
| `runs/` | run table and run records |
| `tests/` | tests of the project's own checks and models; `tests/cases/` their inputs |
