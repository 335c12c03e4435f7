# Kunzite-IWT

Kunzite-IWT is the inbound write-ordering home slice of a multi-socket server
I/O die. It takes device-to-host writes from one x16 coherent accelerator
port, one 64-byte line per cycle, and commits them to the host in the order
that each ordering queue and each line requires, sending a snoop-invalidate
first for writes to host-bias pages. It is built in ASAP7 for 900 MHz at the
slow corner with a long-life aging derate, as a top `iwt_top` with four
copies of the hardened partition `iwt_bank` and 22 SRAM macros.

![Top level after routing](runs/pictures/top_run15.png)

The picture shows `iwt_top` routed on its widened cross (run 15): the four
banks in the quadrants (grey, with their M6 supply pins), the 150 um spine
and the 20 um channel filled with the top's cells and fill, and the two
register files of the order unit at the middle of the spine.
`runs/pictures/top_run13.png` shows the placement on the first, narrower
cross, and `runs/pictures/bank_routed.png` the routed bank (run 12).

## Status

The design is **not signed off**, and its RTL is **not frozen**. The
specification, the protocol models, the RTL of both levels, the testbench,
the constraints of all four modes and the flow of both levels exist at full
size, with scan chains at both levels, clock trees with the SRAM clock pins on
the register tree, and the project's own checks. Both levels have reached
GDS and a whole sign-off run, with misses listed in `signoff/pending`.
Figures below name the run that gave them, and `runs/runs.rst` lists every
run.

- RTL: the order unit picks a candidate queue per bank, grants one, and the
  granted queue applies its own update one edge later from registered grant
  bits (datasheet, section 6.2). The device-bias latency is 13 cycles (limit
  14), and the bench now checks the datasheet's 13. RTL checks wait for an
  edge that samples the reset low, which made gate-level simulation pass
  from every start. One queue alone commits 442.5 writes per kcycle against
  one write per cycle; `tests/test_single_queue.py` holds it to 1000 as an
  expected failure, listed in `signoff/pending` (finding 14, open).
- Bank (runs 11 and 12): it reaches GDS. Its whole sign-off with the current
  RTL (`signoff run signoff/iwt_bank.toml --record`) passes 20 checks, among
  them gatesim, equivalence, the RTL match of the routed netlist, crossings,
  clocks, power and mutants, and leaves routing, drc and lvs (1,094
  violations of a detailed route bounded to three rounds, at the ingress
  corner), slack (-19.8 ps setup at SS in `func_aged`, hold met everywhere),
  electrical (882 slew pins at SS) and ir (1.77%/1.82% against 0.5%) open.
  The routed bank was synthesized before the simulation-only check guards;
  the current RTL synthesizes to 26,084 cells where that netlist has 26,342,
  and sign-off's `rtl` check proves the routed netlist equal to the current
  RTL. An ECO stage on the routed bank (`flow/iwt_bank/eco.tcl`) repaired
  slew and setup (-18.4 to +5.7 ps on the routed parasitics), but its
  incremental route stood at 18,587 violations after one round and was
  stopped (run 17), so no repaired bank exists.
- Top (runs 14 to 16): on the first 75 um cross global routing overflowed by
  361,184, because the top holds about 94,000 placed cells against the
  estimate of 18,000. On a 150 um spine and a 20 um channel the overflow is
  13,063, and the top reached GDS with 50,701 routing violations after one
  repair round of the detailed router, without timing repair (run 15).
  Its whole sign-off (`signoff run signoff/iwt_top.toml --record`, from the
  commit that built it) fails gatesim (that RTL's unguarded bank check),
  equiv (bank scan inputs stitched after synthesis), routing and lvs (1,563
  shorts), ir (2.18%/2.32% against 1.5%), electrical (10,699 slew pins at
  SS), clocks, and slack (setup -728.0 ps and hold -397.0 ps in
  `func_aged`, with no timing repair at the top); each stands in
  `signoff/pending`. Its drc, rtl and mutants checks had not finished when
  the run was stopped after 88 minutes, and have no result for this pass. The local queue update (run 16) was placed on the
  widened cross at -429.0 ps (run 15: -498.5 ps) and TNS -104,876 ps (run 15: -375,540),
  and was not routed; the routed top is run 15's RTL.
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
| Top cells at synthesis | about 18,000 | 55,225 (missed) | top synthesis of the current RTL, run 16; datasheet section 10.2 |
| Bank placed setup slack, SS `func_aged` | -55 ps or better | -8.3 ps with scan | run 07, ideal clocks |
| Top placed setup slack, SS `func_aged` | -55 ps or better | -429.0 ps with scan, local queue update (missed) | run 16, ideal clocks; -498.5 ps in run 15 |
| Top global-route overflow | 0 | 13,063 (missed) | run 15, widened cross; 361,184 on the first cross (run 14) |
| Bank starting utilization | 56% | 56.0% (scan flops counted) | `scripts/check_cells.py` on run 07's floorplan |
| Top starting utilization | 40% (datasheet 10.2, first cross) | 22.6% (missed; the widened cross has no derived target yet) | `scripts/check_cells.py`, run 15 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff mutants at the top, current RTL |
| Mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff mutants at the bank |
| Line and branch coverage, both levels | 90%, 90% | pass at both levels | signoff coverage, in CI |
| No unknown control output after reset | none | none | `scripts/fourstate.py` |
| Setup and hold after routing, all modes | 0 ps | bank: setup -19.8 ps at SS in `func_aged` (missed), hold met in every mode and corner; top: setup -728.0 ps at SS and hold -397.0 ps at SS in `func_aged` (missed) | bank sign-off of run 12, top sign-off of run 15 |
| Clock skew, insertion delay | 100 ps, 595 ps and 710 ps | `clk` 963.3 ps insertion and 337.0 ps skew at SS across both levels, `cfg_clk` 1,462.1 ps at SS (missed) | `scripts/check_clocks.py insertion`, runs 12 and 15 |
| Static IR drop | 2% (0.5% bank, 1.5% top) | bank 1.77% VDD, 1.82% VSS; top 2.18% VDD, 2.32% VSS (missed) | sign-off of runs 12 and 15 |
| SLVT share of cells | at most 35% | bank 6.3%, top 14.4% routed | `scripts/check_cells.py`, runs 12 and 15 |
| Hold-buffer area | at most 10% | bank 6.8%, top 0.0% (no hold repair at the top) | `scripts/check_cells.py`, runs 12 and 15 |
| Clock nets above the leaf below their layers | 0 | bank 10 of 241, top 42 of 372 (missed) | `scripts/check_clocks.py layers`, runs 12 and 15 |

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
