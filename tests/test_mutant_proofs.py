# ---------------------------------------------------------------------------
# test_mutant_proofs.py : proofs of the equivalent mutants and their foils
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "mutant_proofs.py"
CASES = ROOT / "tests" / "cases" / "mutants"


def prove(*args):
    return subprocess.run([sys.executable, SCRIPT, *map(str, args)], cwd=ROOT, capture_output=True, text=True,
                          timeout=1500)


# Bits 31 to 28 of both ways of a bias row inverted on a flip to device
def test_lookup_zero_field_is_equivalent():
    done = prove("lookup")
    assert done.returncode == 0, done.stdout + done.stderr
    assert "PROOF PASS lookup" in done.stdout


# The device bit of the upper way inverted changes later lookups
def test_lookup_device_bit_fails():
    done = prove("lookup", "--patch", CASES / "lookup_device_bit.diff")
    assert done.returncode == 1, done.stdout + done.stderr
    assert "PROOF FAIL lookup" in done.stdout
    assert "fan-out of the mutated bit" in done.stdout


# The sent select of entries 16 and 48 taken without ord_ready_valid
def test_tracker_sent_select_is_equivalent():
    done = prove("tracker")
    assert done.returncode == 0, done.stdout + done.stderr
    assert "PROOF PASS tracker" in done.stdout


# Entry 0 is named by an idle output register, so the same change there
# marks a waiting write reported and it is never offered
def test_tracker_entry_zero_fails():
    done = prove("tracker", "--patch", CASES / "tracker_sent_select_entry0.diff")
    assert done.returncode == 1, done.stdout + done.stderr
    assert "PROOF FAIL tracker" in done.stdout
    assert "counterexample" in done.stdout


def test_missing_patch_fails(tmp_path):
    done = prove("tracker", "--patch", tmp_path / "absent.diff")
    assert done.returncode == 1
    assert "missing patch" in done.stdout


def test_undecided_proof_fails():
    done = prove("tracker", "--timeout", "1")
    assert done.returncode == 1
    assert "PROOF FAIL tracker" in done.stdout
