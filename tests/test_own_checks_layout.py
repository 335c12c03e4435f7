# ---------------------------------------------------------------------------
# test_own_checks_layout.py : the layout checks fail on bad inputs
# ---------------------------------------------------------------------------

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "layout"
FLAT = CASES / "flat"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
NLDM = PLATFORM / "lib" / "NLDM"
LEFS = [PLATFORM / "lef" / name for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]

# The small design uses three Liberty files a corner, which read in a small
# part of the time of the flow's lists.
SMALL_LIBS = {
    corner: [NLDM / f"asap7sc7p5t_INVBUF_RVT_{grade}_nldm_220122.lib.gz",
             NLDM / f"asap7sc7p5t_SEQ_RVT_{grade}_nldm_220123.lib", NLDM / "fakeram7_64x28.lib"]
    for corner, grade in (("slow", "SS"), ("fast", "FF"))
}


def run(*args):
    return subprocess.run([sys.executable, *map(str, args)], cwd=ROOT, capture_output=True, text=True, timeout=300)


def small_design(bank_spef, out, *extra, top="iwt_top.v", top_spef="iwt_top.spef"):
    return ["--top", FLAT / top, FLAT / top_spef, "--bank", FLAT / "iwt_bank.v", FLAT / bank_spef,
            "--sdc", FLAT / "iwt_top.sdc", "--banks", "2", "--libs-slow", *SMALL_LIBS["slow"],
            "--libs-fast", *SMALL_LIBS["fast"], "--out", out, *extra]


def database(folder, def_file, extra_lefs=()):
    """Reads a DEF against the kit's LEF and writes it as a database."""
    target = folder / (def_file.stem + ".odb")
    script = folder / (def_file.stem + ".tcl")
    script.write_text("".join(f"read_lef {{{lef}}}\n" for lef in [*LEFS, *extra_lefs])
                      + f"read_def {{{def_file}}}\nwrite_db {{{target}}}\n")
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                          capture_output=True, text=True, timeout=120)
    assert done.returncode == 0 and target.is_file(), done.stdout + done.stderr
    return target


def output(done):
    return done.stdout + done.stderr


# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

def test_flat_timing_passes_small_design(tmp_path):
    done = run("scripts/flat_timing.py", *small_design("iwt_bank.spef", tmp_path, "--modes", "func_aged", "shift_aged"))
    assert done.returncode == 0, output(done)
    assert "4 passed, 0 failed" in done.stdout


def test_flat_timing_fails_on_slow_bank_net(tmp_path):
    done = run("scripts/flat_timing.py", *small_design("iwt_bank_slow.spef", tmp_path, "--modes", "func_aged"))
    assert done.returncode == 1, output(done)
    assert re.search(r"FAIL func_aged slow: setup -\d", done.stdout)


def test_flat_timing_fails_on_missing_spef(tmp_path):
    done = run("scripts/flat_timing.py", *small_design("iwt_bank_absent.spef", tmp_path))
    assert done.returncode == 1, output(done)
    assert "does not exist" in output(done)


def test_flat_timing_fails_on_spef_of_other_design(tmp_path):
    done = run("scripts/flat_timing.py", *small_design("../flat/iwt_top.spef", tmp_path, "--modes", "func", "--corners", "slow"))
    assert done.returncode == 1, output(done)
    assert "SPEF lines match nothing" in done.stdout
    assert "driven nets without parasitics" in done.stdout


def test_flat_timing_passes_unread_input(tmp_path):
    # An input port that no cell reads has no wire and no parasitics
    done = run("scripts/flat_timing.py", *small_design("iwt_bank.spef", tmp_path, "--modes", "func", "--corners", "slow",
                                                       top="iwt_top_unread.v"))
    assert done.returncode == 0, output(done)
    assert "1 passed, 0 failed" in done.stdout
    assert "flat: unannotated 0" in (tmp_path / "flat_func_slow.log").read_text()


def test_flat_timing_fails_on_read_input_without_parasitics(tmp_path):
    done = run("scripts/flat_timing.py", *small_design("iwt_bank.spef", tmp_path, "--modes", "func", "--corners", "slow",
                                                       top_spef="iwt_top_no_din.spef"))
    assert done.returncode == 1, output(done)
    assert "1 driven nets without parasitics, e.g. din" in done.stdout


def test_flat_timing_fails_on_missing_bank_copy(tmp_path):
    done = run("scripts/flat_timing.py", *small_design("iwt_bank.spef", tmp_path, "--modes", "func", "--corners", "slow",
                                                       "--banks", "4"))
    assert done.returncode == 1, output(done)
    assert "2 bank copies, 4 expected" in done.stdout


def test_flat_timing_fails_on_missing_liberty(tmp_path):
    done = run("scripts/flat_timing.py", *small_design("iwt_bank.spef", tmp_path, "--modes", "func", "--corners", "slow",
                                                       "--libs-slow", *SMALL_LIBS["slow"][:2]))
    assert done.returncode == 1, output(done)
    assert "netlist warnings" in done.stdout


def test_flat_timing_fails_without_constrained_paths(tmp_path):
    done = run("scripts/flat_timing.py", *small_design("iwt_bank.spef", tmp_path, "--modes", "func", "--corners", "slow",
                                                       "--sdc", FLAT / "unclocked.sdc"))
    assert done.returncode == 1, output(done)
    assert "no constrained path" in done.stdout


def test_flat_timing_fails_on_time_out(tmp_path):
    done = run("scripts/flat_timing.py", *small_design("iwt_bank.spef", tmp_path, "--modes", "func", "--corners", "slow",
                                                       "--timeout", "0"))
    assert done.returncode == 1, output(done)
    assert "sta took more than 0 s" in done.stdout


def test_flat_timing_takes_macro_views_without_bank_view():
    sys.path.insert(0, str(ROOT / "scripts"))
    import flat_timing

    lists = flat_timing.liberty_lists()
    for corner, grade in (("slow", "SS"), ("fast", "FF")):
        names = [Path(path).name for path in lists[corner]]
        assert len([name for name in names if f"_{grade}_" in name]) == 15
        assert {"fakeregfile_128x64.lib", "fakeram_256x64.lib", "fakeram7_64x256.lib", "fakeram7_128x64.lib",
                "fakeram7_64x28.lib"} <= set(names)
        assert not [name for name in names if "iwt_bank" in name or name == flat_timing.BANK_VIEW]


# ---------------------------------------------------------------------------
# Clock insertion and skew
# ---------------------------------------------------------------------------

def test_insertion_passes_small_design(tmp_path):
    done = run("scripts/check_clocks.py", "insertion", *small_design("iwt_bank.spef", tmp_path, "--clocks", "clk=595"))
    assert done.returncode == 0, output(done)


def test_insertion_fails_on_late_register_clock(tmp_path):
    done = run("scripts/check_clocks.py", "insertion", *small_design("iwt_bank_skewed.spef", tmp_path, "--clocks", "clk=595"))
    assert done.returncode == 1, output(done)
    assert re.search(r"FAIL slow: clk: skew \d+\.\d ps over 100 ps \(\S+ to u_bank0/second/CLK\)", done.stdout)


def test_insertion_fails_on_long_insertion(tmp_path):
    done = run("scripts/check_clocks.py", "insertion", *small_design("iwt_bank.spef", tmp_path, "--clocks", "clk=100"))
    assert done.returncode == 1, output(done)
    assert "FAIL slow: clk: insertion" in done.stdout


def test_insertion_fails_without_configuration_clock(tmp_path):
    done = run("scripts/check_clocks.py", "insertion", *small_design("iwt_bank.spef", tmp_path, "--corners", "slow"))
    assert done.returncode == 1, output(done)
    assert "cfg_clk reaches no register" in done.stdout


# ---------------------------------------------------------------------------
# Clock layers
# ---------------------------------------------------------------------------

def test_clock_layers_pass_on_stated_layers(tmp_path):
    done = run("scripts/check_clocks.py", "layers", database(tmp_path, CASES / "clock_layers" / "on_layers.def"))
    assert done.returncode == 0, output(done)
    assert "4 traced, 2 above the leaf level, 2 leaf nets and 0 below their layers" in done.stdout


def test_clock_layers_fail_on_low_trunk(tmp_path):
    done = run("scripts/check_clocks.py", "layers", database(tmp_path, CASES / "clock_layers" / "low_trunk.def"))
    assert done.returncode == 1, output(done)
    assert re.search(r"^trunk\s+3\s+2\s+15\.83\s+3\.00\s+0\.00\s+FAIL$", done.stdout, re.M)


def test_clock_layers_fail_on_unrouted_tree(tmp_path):
    routed = (CASES / "clock_layers" / "low_trunk.def").read_text()
    unrouted = tmp_path / "unrouted.def"
    unrouted.write_text(re.sub(r"\s*\+ ROUTED[^;]*", " ", routed))
    done = run("scripts/check_clocks.py", "layers", database(tmp_path, unrouted))
    assert done.returncode == 1, output(done)
    assert "carry no routed wire" in done.stdout


def test_clock_layers_fail_on_unreadable_database(tmp_path):
    broken = tmp_path / "broken.odb"
    broken.write_bytes(b"not a database\n")
    done = run("scripts/check_clocks.py", "layers", broken)
    assert done.returncode == 1, output(done)
    assert "openroad could not read" in output(done)


# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

def test_cells_pass_within_limits(tmp_path):
    layout = database(tmp_path, CASES / "cells" / "within_limits.def")
    done = run("scripts/check_cells.py", layout, "--start", layout)
    assert done.returncode == 0, output(done)
    assert "3 passed, 0 failed" in done.stdout


@pytest.mark.parametrize("figure", ["SLVT share", "hold buffers", "starting utilization"])
def test_cells_fail_over_limits(tmp_path, figure):
    layout = database(tmp_path, CASES / "cells" / "over_limits.def")
    done = run("scripts/check_cells.py", layout, "--start", layout)
    assert done.returncode == 1, output(done)
    assert re.search(rf"^{figure}\s.*FAIL$", done.stdout, re.M), done.stdout


def test_cells_fail_on_truncated_database(tmp_path):
    layout = database(tmp_path, CASES / "cells" / "within_limits.def")
    truncated = tmp_path / "truncated.odb"
    truncated.write_bytes(layout.read_bytes()[:2000])
    done = run("scripts/check_cells.py", layout, "--start", truncated)
    assert done.returncode == 1, output(done)
    assert "openroad could not read" in output(done)


# ---------------------------------------------------------------------------
# Aged report
# ---------------------------------------------------------------------------

AGED = ROOT / "tests" / "cases" / "aged"


def aged_report(folder, bank_spef):
    bank = database(folder, AGED / "iwt_bank.def", [PLATFORM / "lef" / "fakeram7_64x28.lef"])
    top = database(folder, AGED / "iwt_top.def", [AGED / "iwt_bank.lef"])
    view = AGED / "iwt_bank_view.lib"
    return run("scripts/aged_report.py", *small_design(bank_spef, folder / "report"),
               "--bank-odb", bank, "--top-odb", top, "--bank-sdc", AGED / "iwt_bank.sdc",
               "--bank-view", view, view, "--run", "small case", "--jobs", "3")


def test_aged_report_reads_small_design(tmp_path):
    done = aged_report(tmp_path, "iwt_bank.spef")
    assert done.returncode == 0, output(done)
    assert "14 readings taken, 0 could not be read" in done.stdout
    assert re.search(r"^iwt_top\s+M6 and M7\s+2\s+0\s+0$", done.stdout, re.M), done.stdout
    assert "Run: small case" in done.stdout


def test_aged_report_fails_on_foreign_parasitics(tmp_path):
    done = aged_report(tmp_path, "iwt_top.spef")
    assert done.returncode == 1, output(done)
    assert re.search(r"^CANNOT READ iwt_bank func_aged slow: \d+ SPEF lines match nothing", done.stdout, re.M)
    assert re.search(r"^CANNOT READ flat shift_aged fast: ", done.stdout, re.M)


# ---------------------------------------------------------------------------
# Clock tree report
# ---------------------------------------------------------------------------

# At the fast corner the small bank's clock net has a slew between the
# 50 ps clock transition and the 80 ps data transition, so its pins count
# as over the limit
def test_tree_report_counts_against_clock_transition(tmp_path):
    libs = [NLDM / "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz", NLDM / "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
            NLDM / "fakeram7_64x28.lib"]
    bank = database(tmp_path, AGED / "iwt_bank.def", [PLATFORM / "lef" / "fakeram7_64x28.lef"])
    env = {**os.environ, "LIBS": " ".join(map(str, libs)), "ODB": str(bank), "SPEF": "",
           "SDC": str(AGED / "iwt_bank.sdc"), "CLOCK_PORT": "clk", "SIGNOFF_MODE": "func_aged",
           "SIGNOFF_ROLE": "fast"}
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/clock_tree.tcl"], cwd=ROOT,
                          env=env, capture_output=True, text=True, timeout=120)
    found = re.search(r"^tree: \d+ tree pins, slew at most ([\d.]+) ps \(\S+\), (\d+) pins over 50 ps$",
                      done.stdout, re.M)
    assert done.returncode == 0 and found, output(done)
    assert 50 < float(found.group(1)) < 80
    assert int(found.group(2)) >= 1
