# ---------------------------------------------------------------------------
# test_single_queue.py : one ordering queue against one write per cycle
# ---------------------------------------------------------------------------

import json
import math
import re
import subprocess
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "bench"

FIGURE = "single_queue_writes_per_kcycle"
TARGET_PER_KCYCLE = 1000.0
BUILD_SECONDS = 900
RUN_SECONDS = 120

# Options of the sign-off bench build
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]
MAKE_OPTIONS = ["-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]

# The kit's clock gate as a latch open while CLK is low
CLOCK_GATE_MODEL = """\
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class BenchError(Exception):
    pass


class RateBelowTarget(AssertionError):
    pass


# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

def design():
    return json.loads((ROOT / "design.json").read_text())


def build(work, extra_sources=()):
    spec = design()
    config = tomllib.loads((ROOT / "signoff" / "iwt_top.toml").read_text())
    models = [ROOT / path for macro in config.get("macro", []) for path in macro.get("model", [])]
    sources = [ROOT / path for path in spec["files"] + spec["bench"]["files"]]
    folders = [ROOT / path for path in spec["bench"]["inc"] + spec["inc"]]
    folders += sorted({path.parent for path in sources if path.parent != ROOT}) + [ROOT]

    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    clock_gate = work / "clock_gate_model.sv"
    clock_gate.write_text(CLOCK_GATE_MODEL)
    objects = work / "obj"

    command = ["verilator", *VERILATOR_OPTIONS, "--Mdir", objects, "--top-module", spec["bench"]["top"],
               *[f"-I{folder}" for folder in folders], *models, clock_gate, *sources, *extra_sources]
    step(command, work / "verilate.log", "verilator")
    step(["make", "-s", "-C", objects, "-f", "Vbench.mk", *MAKE_OPTIONS], work / "make.log", "make")
    return objects / "bench"


def step(command, log, name):
    try:
        done = subprocess.run(list(map(str, command)), cwd=ROOT, capture_output=True, text=True,
                              timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        raise BenchError(f"build failed: {name} timed out after {BUILD_SECONDS} s")
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        tail = "\n".join((done.stdout + done.stderr).splitlines()[-20:])
        raise BenchError(f"build failed: {name} exit {done.returncode}\n{tail}")


def run_bench(program, plusargs, seconds=RUN_SECONDS):
    period = design()["clocks"][0]["period_ns"]
    command = [program, "+verilator+seed+1", *plusargs, f"+period_ns={period}"]
    try:
        done = subprocess.run(list(map(str, command)), cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise BenchError(f"bench run {' '.join(plusargs)} timed out after {seconds} s")
    if done.returncode != 0:
        raise BenchError(f"bench run {' '.join(plusargs)} exit {done.returncode}\n{done.stdout[-2000:]}")
    return done.stdout


# ---------------------------------------------------------------------------
# Figure
# ---------------------------------------------------------------------------

def single_queue_rate(log_text):
    values = re.findall(rf"^FIGURE {FIGURE}[ \t]+(.*?)[ \t]*$", log_text, flags=re.M)
    if not values:
        raise BenchError(f"no FIGURE {FIGURE} line in the workload run")
    if len(values) > 1:
        raise BenchError(f"{len(values)} FIGURE {FIGURE} lines in the workload run")
    try:
        rate = float(values[0])
    except ValueError:
        raise BenchError(f"unreadable FIGURE {FIGURE} value '{values[0]}'")
    if not math.isfinite(rate) or rate < 0:
        raise BenchError(f"unreadable FIGURE {FIGURE} value '{values[0]}'")
    return rate


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

@pytest.fixture(scope="module")
def bench_program(tmp_path_factory):
    return build(tmp_path_factory.mktemp("single_queue_bench"))


@pytest.mark.xfail(strict=True, raises=RateBelowTarget,
                   reason="listed in signoff/pending: one ordering queue alone commits less than half a line per cycle")
def test_single_queue_sustains_one_write_per_cycle(bench_program):
    rate = single_queue_rate(run_bench(bench_program, ["+test=workload"]))
    if rate < TARGET_PER_KCYCLE:
        raise RateBelowTarget(f"one queue committed {rate} writes per 1000 cycles, below {TARGET_PER_KCYCLE}")


def test_missing_figure_fails():
    with pytest.raises(BenchError, match="no FIGURE single_queue_writes_per_kcycle"):
        single_queue_rate((CASES / "workload_without_figure.log").read_text())


def test_unreadable_figure_fails():
    with pytest.raises(BenchError, match="unreadable"):
        single_queue_rate((CASES / "workload_unreadable_figure.log").read_text())


def test_run_timeout_fails(bench_program):
    with pytest.raises(BenchError, match="timed out"):
        run_bench(bench_program, ["+test=workload"], seconds=0.05)


def test_build_failure_fails(tmp_path):
    with pytest.raises(BenchError, match="build failed: verilator"):
        build(tmp_path, extra_sources=[tmp_path / "missing_source.sv"])
