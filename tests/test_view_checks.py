# ---------------------------------------------------------------------------
# test_view_checks.py : input slack through a view against flat timing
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


def slacks(tmp_path, clock_buffers, input_buffers, method, clock="propagated"):
    """Setup and hold slack at the input, flat and through the view, by mode and corner."""
    netlist = tmp_path / "iwt_bank.v"
    netlist.write_text(block(clock_buffers, input_buffers))
    found = {}
    for role, corner in CORNERS.items():
        view = tmp_path / role / "iwt_bank_view.lib"
        view.parent.mkdir()
        session("write_view.tcl", VIEW_CORNER=corner, VIEW_BLOCK=str(netlist), VIEW_LIB=str(view),
                VIEW_METHOD=method, VIEW_CLOCK=clock, SIGNOFF_MODE="view", SIGNOFF_ROLE=role)
        for mode in ("func", "func_aged"):
            for name, library in (("flat", ""), ("view", str(view))):
                text = session("flat_top.tcl", VIEW_CORNER=corner, VIEW_BLOCK=str(netlist), VIEW_LIB=library,
                               SIGNOFF_MODE=mode, SIGNOFF_ROLE=role)
                values = dict(re.findall(r"^slack (setup|hold) (-?[\d.]+)$", text, re.M))
                assert len(values) == 2, text
                for check, value in values.items():
                    found[(mode, role, check, name)] = float(value)
    return found


def optimistic(found):
    """Mode, corner and check where the view reads more slack than flat timing."""
    return [(mode, role, check, round(found[(mode, role, check, "view")] - found[(mode, role, check, "flat")], 2))
            for (mode, role, check, name) in found
            if name == "view" and found[(mode, role, check, "view")] > found[(mode, role, check, "flat")] + 0.01]


# A clock tree inside the block, short and long input paths, and no tree
@pytest.mark.parametrize("clock_buffers, input_buffers", [(12, 3), (12, 20), (0, 3)])
def test_view_reads_no_more_slack_than_flat(tmp_path, clock_buffers, input_buffers):
    found = slacks(tmp_path, clock_buffers, input_buffers, "checks")
    assert not optimistic(found)
    for (mode, role, check, name), value in found.items():
        if name == "view":
            assert value >= found[(mode, role, check, "flat")] - PESSIMISM_PS, (mode, role, check, found)


# The placed bank's view is written before its tree, with the clock ideal:
# with no tree in the block, that view too reads no more slack than flat
def test_ideal_clock_view(tmp_path):
    found = slacks(tmp_path, 0, 3, "checks", clock="ideal")
    assert not optimistic(found)


# write_timing_model alone folds the tree into the arcs, and the check
# derates then take it late: the comparison must catch that view
def test_plain_view_is_caught(tmp_path):
    misses = {miss[:3]: miss[3] for miss in optimistic(slacks(tmp_path, 12, 20, "plain"))}
    assert misses.get(("func_aged", "slow", "setup"), 0) > 20, misses
    assert misses.get(("func_aged", "slow", "hold"), 0) > 20, misses
