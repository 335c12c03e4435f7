# ---------------------------------------------------------------------------
# test_check_derates.py : check derates of the modes on a view
# ---------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "tests" / "cases" / "derates" / "required.tcl"

# The case's input arrives 444 ps after the clock edge. Its view has a
# 500 ps setup arc and a 10 ps hold arc, and the clock period is 1,111 ps.
ARRIVAL = 444.0


def required(mode, role):
    if shutil.which("sta") is None:
        pytest.fail("sta is not installed")
    done = subprocess.run(["sta", "-no_init", "-exit", str(SCRIPT)], cwd=ROOT, capture_output=True, text=True,
                          timeout=120, env={**os.environ, "SIGNOFF_MODE": mode, "SIGNOFF_ROLE": role})
    slacks = dict(re.findall(r"^slack (setup|hold) (-?[\d.]+)$", done.stdout, re.M))
    assert done.returncode == 0 and len(slacks) == 2, done.stdout + done.stderr
    return ARRIVAL + float(slacks["setup"]), ARRIVAL - float(slacks["hold"])


# Setup arcs take the late derate of the cells' delays, with aging at the
# slow corner, and hold arcs keep their value, as every cell's. A view's
# check arcs already carry its own clock insertion and data paths derated
# for this reading.
@pytest.mark.parametrize("mode, role, setup, hold", [
    ("func", "slow", 1111 - 500 * 1.05, 10),
    ("func", "fast", 1111 - 500 * 1.05, 10),
    ("func_aged", "slow", 1111 - 500 * 1.09, 10),
    ("func_aged", "fast", 1111 - 500 * 1.05, 10),
    ("shift_aged", "slow", 10000 - 500 * 1.09, 10),
])
def test_view_check_arcs_are_derated(mode, role, setup, hold):
    setup_required, hold_required = required(mode, role)
    assert setup_required == pytest.approx(setup, abs=0.2)
    assert hold_required == pytest.approx(hold, abs=0.2)
