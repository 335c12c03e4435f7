# Kunzite-IWT

Kunzite-IWT is the inbound write-ordering home slice of a multi-socket server
I/O die. It takes device-to-host writes from one x16 coherent accelerator
port, one 64-byte line per cycle, and commits them to the host in the order
that each ordering queue and each line requires, sending a snoop-invalidate
first for writes to host-bias pages. It is built in ASAP7 for 900 MHz at the
slow corner with a long-life aging derate, as a top `iwt_top` with four
copies of the hardened partition `iwt_bank` and 22 SRAM macros.

![Top level after placement](runs/pictures/top_run13.png)

The picture shows `iwt_top` after placement with scan and the two-stage
grant (run 13): the four banks in the quadrants (grey), and the horizontal
spine and vertical channel filled with the top's cells, with the two
register files of the order unit beside the channel.
`runs/pictures/top_placed.png` shows run 10's placement, and
`runs/pictures/bank_placed.png` the bank after placement with scan (run 11).

## Status

The design is **not signed off**, and its RTL is **not frozen**. The
specification, the protocol models, the RTL of both levels, the testbench,
the constraints of all four modes and the flow of both levels exist at full
size, with scan chains at both levels, clock trees with the SRAM clock pins on
the register tree, and the project's own checks. Figures below name the run
that gave them, and `runs/runs.rst` lists every run.

- RTL: the order unit grants in two stages (a round-robin candidate per bank,
  then one grant), and the static snoop-all bit passes one register on its
  way to the banks. The device-bias latency is 13 cycles (limit 14). The
  bench's twelve runs pass, with directed cases for the second reading of the
  plan (review findings 13 to 16). One queue alone commits 442.5 writes per
  kcycle against one write per cycle; `tests/test_single_queue.py` holds it
  to 1000 as an expected failure, listed in `signoff/pending` (finding 14, open).
- Bank (runs 11 and 12): it reaches GDS. Hold repair uses 6.8% of cell area
  (limit 10%), global routing ends at an overflow of 91 with setup met, and
  the detailed router, bounded to three rounds for this first full pass,
  leaves 1,094 violations at the ingress corner. Its first whole sign-off
  run (`signoff run signoff/iwt_bank.toml --record`) fails gatesim, routing,
  drc, lvs, slack (-19.8 ps setup at SS in `func_aged`; every hold check
  passes), electrical (slew) and ir; each miss stands in `signoff/pending`
  with its figure, and 20 checks pass, among them equivalence, crossings,
  clocks, power, mutants and the bench through the top.
- Top (run 13): it has no route, GDS or sign-off run. Placed at -608.5 ps
  in `func_aged` at SS, worse than run 10's -308.8 ps. The two-stage grant removed the pick loop, but the grant still
  updates all 64 queues in one cycle, and without timing-driven placement,
  which did not finish at the top, the order unit spreads over its fence.
  After the tree the worst paths are that broadcast and the enables of the
  clock gates of the commit port and the ingress registers, which the gates
  need before their own early clock (-723.6 ps before repair). Setup and hold repair could not be bounded at the top, so it goes
  to routing unrepaired. The next RTL change is a grant whose queue update is
  registered in the queue's own logic, and earlier clock-gate enables.
- The project's own checks exist and are seen to fail on bad inputs
  (`tests/`): flat timing across both levels, clock insertion and skew,
  clock layers, SLVT share, hold-buffer area, starting utilization, the
  scan-chain shift simulation, the four-state simulation and the
  single-queue rate.

## Targets and results

The targets come from the Statement of Work: Kunzite-IWT Long-Life Closure,
section Targets, and the figures from the runs named in the last column
(`runs/` holds their records).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Device-bias throughput, queues spread | 1000 writes per kcycle | 1000 | bench `test=workload`, signoff bench at the top |
| Device-bias latency | at most 14 cycles | 13 | bench `test=latency`, same run |
| Host-bias rate against its bound | at least 0.9 | 1.00 (1000 of 1000) | bench `test=host`, same run |
| Single-queue device-bias rate | 1000 writes per kcycle (review finding 14) | 442.5 (missed) | bench `test=workload`, `tests/test_single_queue.py` |
| Bank cells at synthesis | about 26,000 | 26,342 | run 03 |
| Top cells at synthesis | about 18,000 | 55,071 | top synthesis, datasheet section 10.2 |
| Bank placed setup slack, SS `func_aged` | -55 ps or better | -8.3 ps with scan | run 07, ideal clocks |
| Top placed setup slack, SS `func_aged` | -55 ps or better | -608.5 ps with scan, two-stage grant (missed) | run 13, ideal clocks; -308.8 ps in run 10 |
| Top global-route overflow | 0 | 184,217 (missed) | run 09 placement |
| Bank starting utilization | 56% | 56.0% (scan flops counted) | `scripts/check_cells.py` on run 07's floorplan |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff mutants at the top, this RTL |
| Mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff mutants at the bank |
| Line and branch coverage, both levels | 90%, 90% | pass at both levels | signoff coverage, in CI |
| No unknown control output after reset | none | none | `scripts/fourstate.py` |
| Setup and hold after routing, all modes | 0 ps | bank: setup -19.8 ps at SS in `func_aged` (missed), hold met in every mode and corner; top: not routed | bank sign-off, run 12 |
| Clock skew, insertion delay | 100 ps, 595 ps and 710 ps | not run: the own check needs the routed top | |
| Static IR drop | 2% (0.5% bank, 1.5% top) | bank 1.77% VDD, 1.82% VSS (missed) | bank sign-off, run 12 |
| SLVT share of cells | at most 35% | bank 6.3% routed | `scripts/check_cells.py`, run 12 |
| Hold-buffer area | at most 10% | bank 6.8% routed | `scripts/check_cells.py`, run 12 |
| Clock nets above the leaf below their layers | 0 | bank 10 of 241 (missed) | `scripts/check_clocks.py layers`, run 12 |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It compares the locked limits, runs the design, bench, coverage and mutant
checks at both levels, takes the bank through placement with its scan chains,
its early sign-off and floorplan check, writes the placed bank's views,
synthesizes the top for its early sign-off, and runs the project's own tests.
`make signoff` takes both levels to GDS and runs the sign-off command and the
own checks at both levels, and `make views` collects the hand-off views. Other targets are listed by `make help`. `make model`
runs the Murphi models (outside CI).

Tools: the installed sign-off command `signoff`, which this project needs
and which alone decides sign-off, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
KLayout, Python 3 with pytest, and `rumur` (Debian) for the protocol models.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | datasheet (`plan.rst`), interface specification, plan review record |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` own SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC of both levels and the generated grade set-up |
| `flow/` | flow library and per-level setup, floorplan, power, clock and abstract scripts |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks and the layout picture script |
| `runs/` | run table and run records |
| `tests/` | tests of the project's own checks and models |
