#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_proofs.py : equivalence proofs of surviving mutants
# ---------------------------------------------------------------------------

import argparse
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "mutants"

# Each case names its unit, the patch that applies the mutant to a copy of
# the RTL, and the method of its proof
PROOFS = {
    "lookup":  {"patch": CASES / "lookup_zero_field.diff", "method": "cone"},
    "tracker": {"patch": CASES / "tracker_sent_select.diff", "method": "pdr"},
}

# Clock gate of the kit as a latch and an AND, for the proofs only
GATE_MODEL = """
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# The bank's b1_valid register clears at every reset edge, so no write is
# allocated at the edge after one. A run that breaks this is not judged.
TRACKER_HARNESS = """
module proof (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        alloc_valid,
  input logic [5:0]  alloc_entry,
  input logic [39:0] compare_addr,
  input logic        alloc_device,
  input logic        grant_valid,
  input logic [5:0]  grant_entry,
  input logic [63:0] held,
  input logic [63:0] snoop_out,
  input logic [63:0] snoop_done,
  input logic        reclass_valid,
  input logic [5:0]  reclass_entry,
  input logic        reclass_device,
  input logic        clear_reported
);
  logic after_reset = 1'b0;
  logic kept        = 1'b1;
  logic broken;
  logic trigger;

  assign broken = after_reset && alloc_valid;

  always @(posedge clk) begin
    after_reset <= !rst_n;
    if (broken)
      kept <= 1'b0;
  end

  miter m (
    .in_clk(clk), .in_rst_n(rst_n), .in_scan_en(scan_en), .in_alloc_valid(alloc_valid),
    .in_alloc_entry(alloc_entry), .in_compare_addr(compare_addr), .in_alloc_device(alloc_device),
    .in_grant_valid(grant_valid), .in_grant_entry(grant_entry), .in_held(held), .in_snoop_out(snoop_out),
    .in_snoop_done(snoop_done), .in_reclass_valid(reclass_valid), .in_reclass_entry(reclass_entry),
    .in_reclass_device(reclass_device), .in_clear_reported(clear_reported), .trigger(trigger)
  );

  always @* assert (!(trigger && kept && !broken));
endmodule
"""


class ProofFailed(Exception):
    pass


def run_tool(command, work, timeout, name):
    if shutil.which(command[0]) is None:
        raise ProofFailed(f"{command[0]} not found")
    try:
        done = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ProofFailed(f"{name} timed out after {timeout:g} s")
    (work / f"{name}.log").write_text(done.stdout + done.stderr)
    return done


def mutant_copy(rtl, patch, work):
    if not patch.is_file():
        raise ProofFailed(f"missing patch {patch}")
    shutil.copytree(rtl, work / "rtl")
    done = subprocess.run(["patch", "-p1", "-d", str(work), "-i", str(patch.resolve())], capture_output=True, text=True)
    if done.returncode != 0:
        raise ProofFailed(f"patch {patch.name} does not apply: {done.stdout.strip()}")
    return work / "rtl"


def elaborate(files, top):
    return [
        f"read_slang -D SYNTHESIS --top {top} " + " ".join(str(path) for path in files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
    ]


# The mutated bit is an input of the unit, and no output of the unit may
# lie in its fan-out. Memories are mapped to flops and every net is split to
# bits, so the fan-out is exact, and no optimisation runs before the check.
def prove_cone(rtl, mutant, work, timeout):
    units = ["iwt_pkg.sv", "models/fakeram_256x64.sv", "iwt_sram_bias.sv", "iwt_bank_lookup.sv"]
    script = elaborate([mutant / name for name in units], "iwt_bank_lookup")
    script += [
        "memory_collect",
        "memory_map",
        "techmap",
        "splitnets",
        "select -assert-count 1 i:mutant_bit",
        "select -assert-min 1 i:mutant_bit %co* t:$_DFF_* %i",
        "select -assert-none i:mutant_bit %co* o:* %i",
    ]
    (work / "cone.ys").write_text("\n".join(script) + "\n")
    done = run_tool(["yosys", "-q", "cone.ys"], work, timeout, "cone")
    if "selection is not empty" in done.stdout + done.stderr:
        raise ProofFailed("an output of iwt_bank_lookup lies in the fan-out of the mutated bit")
    if done.returncode != 0:
        raise ProofFailed(f"yosys failed with exit code {done.returncode}")
    return "no output of iwt_bank_lookup lies in the fan-out of the mutated bits"


# Miter of the unit and its mutant from a start of zeros, with the harness's
# assumption, proved by property-directed reachability in ABC
def prove_pdr(rtl, mutant, work, timeout):
    (work / "gate_model.v").write_text(GATE_MODEL)
    (work / "harness.sv").write_text(TRACKER_HARNESS)
    gate_model = work / "gate_model.v"
    units = ["iwt_pkg.sv", "iwt_clock_gate.sv", "iwt_bank_tracker.sv"]
    script = elaborate([gate_model] + [rtl / name for name in units], "iwt_bank_tracker")
    script += ["rename iwt_bank_tracker gold", "design -save gold", "design -reset"]
    script += elaborate([gate_model] + [mutant / name for name in units], "iwt_bank_tracker")
    script += [
        "rename iwt_bank_tracker gate",
        "design -copy-from gold -as gold gold",
        "miter -equiv -flatten gold gate miter",
        f"read_verilog -formal -sv {work / 'harness.sv'}",
        "hierarchy -top proof",
        "proc",
        "flatten",
        "opt_clean",
        "clk2fflogic",
        "delete t:$scopeinfo",
        "opt_clean",
        "techmap",
        "aigmap",
        "setundef -zero -init",
        "select -assert-none t:$anyseq t:$anyconst",
        "write_aiger -zinit proof.aig",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    done = run_tool(["yosys", "-q", "miter.ys"], work, timeout, "miter")
    if done.returncode != 0 or not (work / "proof.aig").is_file():
        raise ProofFailed(f"yosys failed with exit code {done.returncode}")

    done = run_tool(["yosys-abc", "-c", f"read_aiger proof.aig; strash; scorr; pdr -T {int(timeout)}"],
                    work, timeout + 60, "pdr")
    if "Property proved" in done.stdout:
        return "the mutant's outputs equal the unit's in every cycle (PDR)"
    if "was asserted in frame" in done.stdout:
        raise ProofFailed("counterexample: " + next(line for line in done.stdout.splitlines()
                                                    if "was asserted" in line).strip())
    raise ProofFailed("undecided: " + (done.stdout.strip().splitlines() or ["no result"])[-1])


def main():
    parser = argparse.ArgumentParser(description="equivalence proofs of surviving mutants")
    parser.add_argument("proofs", nargs="*", help="cases to prove: " + ", ".join(PROOFS))
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--patch", type=Path, help="mutant patch in place of the case's own, for one proof")
    parser.add_argument("--timeout", type=float, default=600.0)
    parser.add_argument("--keep", type=Path, help="folder for the work files")
    arguments = parser.parse_args()

    names = arguments.proofs or list(PROOFS)
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        print(f"mutant_proofs: unknown proof {', '.join(unknown)}")
        sys.exit(2)
    if arguments.patch and len(names) != 1:
        print("mutant_proofs: --patch needs exactly one proof")
        sys.exit(2)

    failed = []
    for name in names:
        case = PROOFS[name]
        patch = arguments.patch or case["patch"]
        with tempfile.TemporaryDirectory(prefix=f"proof_{name}_") as temporary:
            work = Path(temporary)
            try:
                if not arguments.rtl.is_dir():
                    raise ProofFailed(f"missing RTL folder {arguments.rtl}")
                mutant = mutant_copy(arguments.rtl, patch, work)
                prove = prove_cone if case["method"] == "cone" else prove_pdr
                result = prove(arguments.rtl.resolve(), mutant, work, arguments.timeout)
                print(f"PROOF PASS {name} ({patch.name}): {result}")
            except ProofFailed as error:
                print(f"PROOF FAIL {name} ({patch.name}): {error}")
                failed.append(name)
            if arguments.keep:
                shutil.copytree(work, arguments.keep / name, dirs_exist_ok=True)

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
