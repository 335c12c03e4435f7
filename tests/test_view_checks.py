# ---------------------------------------------------------------------------
# test_view_checks.py : slack through a view against flat timing
# ---------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "derates"
CORNERS = {"slow": "SS", "fast": "FF"}

# A view may read less slack than flat timing, by the aged hold latency in
# func mode at most, never more
PESSIMISM_PS = 25.0


def block(clock_buffers, input_buffers):
    """One register behind chains of BUFx2 on its clock and its data input."""
    lines = ["module iwt_bank (clk, d, q);", "  input clk, d;", "  output q;", "  wire qn;"]

    def chain(prefix, source, count):
        for index in range(count):
            lines.append(f"  wire {prefix}_{index};")
            lines.append(f"  BUFx2_ASAP7_75t_R {prefix}_buffer_{index} (.A({source}), .Y({prefix}_{index}));")
            source = f"{prefix}_{index}"
        return source

    clock = chain("clock", "clk", clock_buffers)
    data = chain("data", "d", input_buffers)
    lines.append(f"  DFFHQNx1_ASAP7_75t_R register (.CLK({clock}), .D({data}), .QN(qn));")
    lines.append("  BUFx2_ASAP7_75t_R output_buffer (.A(qn), .Y(q));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def session(script, **env):
    if shutil.which("sta") is None:
        pytest.fail("sta is not installed")
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set")
    done = subprocess.run(["sta", "-no_init", "-exit", str(CASES / script)], cwd=ROOT,
                          capture_output=True, text=True, timeout=300, env={**os.environ, **env})
    assert done.returncode == 0, done.stdout + done.stderr
    return done.stdout


def slacks(tmp_path, clock_buffers, input_buffers, method, clock="propagated", transitions=((None, None),)):
    """Setup and hold slack at the input d and the output q, flat and through the view, by mode, corner and
    transitions at d and clk (None: none set)."""
    netlist = tmp_path / "iwt_bank.v"
    netlist.write_text(block(clock_buffers, input_buffers))
    found = {}
    for role, corner in CORNERS.items():
        view = tmp_path / role / "iwt_bank_view.lib"
        view.parent.mkdir()
        session("write_view.tcl", VIEW_CORNER=corner, VIEW_BLOCK=str(netlist), VIEW_LIB=str(view),
                VIEW_METHOD=method, VIEW_CLOCK=clock, SIGNOFF_MODE="view", SIGNOFF_ROLE=role)
        for mode in ("func", "func_aged"):
            for data_slew, clock_slew in transitions:
                slews = {name: str(value) for name, value in (("VIEW_DATA_SLEW", data_slew),
                                                               ("VIEW_CLOCK_SLEW", clock_slew)) if value is not None}
                for name, library in (("flat", ""), ("view", str(view))):
                    text = session("flat_top.tcl", VIEW_CORNER=corner, VIEW_BLOCK=str(netlist), VIEW_LIB=library,
                                   SIGNOFF_MODE=mode, SIGNOFF_ROLE=role, **slews)
                    values = re.findall(r"^slack (setup|hold) ([dq]) (-?[\d.]+)$", text, re.M)
                    assert len(values) == 4, text
                    for check, pin, value in values:
                        found[(mode, role, data_slew, clock_slew, check, pin, name)] = float(value)
    return found


# One arc serves both the early and the late reading of a clock-to-output
# path, and the kit's cells load their inputs less in the early one. The
# view's delay arcs are late at SS and early at FF, so hold at an output at
# SS and setup at an output at FF read more slack through the view than
# flat: a listed miss of the views, asserted on its own below.
OTHER_SIDE = {("slow", "hold", "q"), ("fast", "setup", "q")}


def optimistic(found, other_side=False):
    """Items where the view reads more slack than flat timing, with the difference; other_side selects the
    output checks that the views' delay arcs do not serve, and leaves out the others."""
    misses = []
    for key, value in found.items():
        mode, role, data_slew, clock_slew, check, pin, name = key
        if name != "view" or ((role, check, pin) in OTHER_SIDE) != other_side:
            continue
        flat = found[key[:-1] + ("flat",)]
        if value > flat + 0.01:
            misses.append((mode, role, data_slew, clock_slew, check, pin, round(value - flat, 2)))
    return misses


def test_optimistic_reads_every_item():
    found = {("func", "slow", 80, 50, "setup", "d", "flat"): 10.0, ("func", "slow", 80, 50, "setup", "d", "view"): 10.5,
             ("func", "slow", 80, 50, "hold", "q", "flat"): 10.0, ("func", "slow", 80, 50, "hold", "q", "view"): 12.0,
             ("func", "fast", 80, 50, "hold", "q", "flat"): 10.0, ("func", "fast", 80, 50, "hold", "q", "view"): 9.0}
    assert optimistic(found) == [("func", "slow", 80, 50, "setup", "d", 0.5)]
    assert optimistic(found, other_side=True) == [("func", "slow", 80, 50, "hold", "q", 2.0)]


# A clock tree inside the block, short and long input paths, and no tree
@pytest.mark.parametrize("clock_buffers, input_buffers", [(12, 3), (12, 20), (0, 3)])
def test_view_reads_no_more_slack_than_flat(tmp_path, clock_buffers, input_buffers):
    found = slacks(tmp_path, clock_buffers, input_buffers, "checks")
    assert not optimistic(found)
    for key, value in found.items():
        if key[-1] == "view" and key[1:3] not in OTHER_SIDE:
            assert value >= found[key[:-1] + ("flat",)] - PESSIMISM_PS, (key, found)


# Transitions at the data pin and at clk, in ps: the grade's limits of 80 ps
# on data nets and 50 ps on clock nets, beyond the data limit, zero on
# either side, and points between those at which the view's arcs are written
TRANSITIONS = ((80, 50), (150, 50), (80, 0), (0, 50), (0, 0), (5, 5), (30, 45), (60, 15))


# Blocks of the case: a tree and no input path, no tree, a short tree and a
# single input buffer, a tree and a long input path
@pytest.mark.parametrize("clock_buffers, input_buffers", [(12, 0), (0, 3), (8, 1), (12, 20)])
def test_view_reads_no_more_slack_at_pin_transitions(tmp_path, clock_buffers, input_buffers):
    found = slacks(tmp_path, clock_buffers, input_buffers, "checks", transitions=TRANSITIONS)
    assert not optimistic(found)


# The listed miss: hold at the output at SS and setup at the output at FF
@pytest.mark.xfail(strict=True, reason="one delay arc serves the early and the late reading of a clock-to-output "
                   "path; the views' delays are late at SS and early at FF (listed in signoff/pending)")
def test_view_outputs_at_the_other_corner(tmp_path):
    found = slacks(tmp_path, 12, 3, "checks", transitions=((80, 50), (0, 0)))
    assert not optimistic(found, other_side=True)


# The placed bank's view is written before its tree, with the clock ideal:
# with no tree in the block, that view too reads no more slack than flat
def test_ideal_clock_view(tmp_path):
    found = slacks(tmp_path, 0, 3, "checks", clock="ideal", transitions=((None, None), (80, 50)))
    assert not optimistic(found)


# write_timing_model alone folds the tree into the arcs, and the check
# derates then take it late: the comparison must catch that view
def test_plain_view_is_caught(tmp_path):
    misses = {miss[4:6] + miss[1:2]: miss[6] for miss in optimistic(slacks(tmp_path, 12, 20, "plain"))
              if miss[0] == "func_aged"}
    assert misses.get(("setup", "d", "slow"), 0) > 20, misses
    assert misses.get(("hold", "d", "slow"), 0) > 20, misses


# A view written at one pair of transitions, zero at every pin, has scalar
# check arcs and delay arcs taken at a clock pin with no transition: at the
# grade's limits the comparison must catch it at the input and the output
def test_view_at_zero_transitions_is_caught(tmp_path):
    found = slacks(tmp_path, 12, 20, "point", transitions=((80, 50), (80, 0), (0, 50)))
    misses = {}
    for mode, role, data_slew, clock_slew, check, pin, difference in optimistic(found):
        key = (role, check, pin)
        misses[key] = max(misses.get(key, 0), difference)
    assert misses.get(("slow", "setup", "d"), 0) > 20, misses
    assert misses.get(("fast", "hold", "d"), 0) > 10, misses
    assert misses.get(("slow", "setup", "q"), 0) > 10, misses


# The merge of the views at each pair of transitions: a grid with a point
# missing, or a clock-to-output arc that moves with the data pin's
# transition, stops it; a full grid gives tables over both transitions
GRID = ROOT / "flow" / "common" / "view_grid.py"
POINT = CASES / "iwt_bank_view.lib"


def merge(tmp_path, points):
    arguments = []
    for clock_slew, data_slew, text in points:
        path = tmp_path / f"c{clock_slew}_d{data_slew}.lib"
        path.write_text(text)
        arguments += [str(clock_slew), str(data_slew), str(path)]
    target = tmp_path / "merged.lib"
    done = subprocess.run(["python3", str(GRID), "--delay-guard", "1", str(target), *arguments],
                          capture_output=True, text=True, timeout=60)
    return done, target


def test_view_grid_merges_a_full_grid(tmp_path):
    text = POINT.read_text()
    done, target = merge(tmp_path, [(c, d, text) for c in (0, 50) for d in (0, 80)])
    assert done.returncode == 0, done.stdout + done.stderr
    merged = target.read_text()
    assert "variable_1 : related_pin_transition;" in merged
    assert "variable_2 : constrained_pin_transition;" in merged
    assert 'values("501.00000' not in merged and 'values("500.00000, 500.00000", "500.00000, 500.00000")' in merged
    assert 'cell_rise(view_clock_transitions)' in merged and 'values("151.00000, 151.00000")' in merged


def test_view_grid_stops_on_a_missing_point(tmp_path):
    text = POINT.read_text()
    done, _ = merge(tmp_path, [(0, 0, text), (0, 80, text), (50, 0, text)])
    assert done.returncode == 1 and "FAIL" in done.stderr, done.stdout + done.stderr


def test_view_grid_stops_on_a_moving_arc(tmp_path):
    text = POINT.read_text()
    moved = text.replace('cell_rise (scalar) { values ("150"); }', 'cell_rise (scalar) { values ("152"); }')
    assert moved != text
    done, _ = merge(tmp_path, [(0, 0, text), (0, 80, moved), (50, 0, text), (50, 80, text)])
    assert done.returncode == 1 and "moves" in done.stderr, done.stdout + done.stderr
