#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_probe.py : a block's timing view against its flat timing, pin by pin
# ---------------------------------------------------------------------------
"""Times one block alone, flat from its netlist and SPEF and through its Liberty views, at given pairs of transitions on its data pins and clk, and counts the pins where a view reads more slack."""

import argparse
import math
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import ROOT, liberty_lists, print_table, run_session, spef_problems  # noqa: E402

MODES = ["func", "func_aged"]
CORNERS = ["slow", "fast"]
# One delay arc serves the early and the late reading of a clock-to-output
# path: the views' delays are late at SS and early at FF, so hold at an
# output at SS and setup at an output at FF are listed apart
OTHER_SIDE = {("slow", "hold", "output"), ("fast", "setup", "output")}
TOLERANCE_PS = 0.01


def wrapper(netlist, module, target):
    """A module probe_top with the block's ports, holding the block as u_block."""
    text = Path(netlist).read_text()
    found = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise SystemExit(f"view_probe: FAIL: no module {module} in {netlist}")
    declarations = re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?(\w+)\s*;", found.group(2), re.M)
    ports = [name.strip() for name in found.group(1).split(",")]
    if sorted(name for _, _, name in declarations) != sorted(ports):
        raise SystemExit(f"view_probe: FAIL: the ports of {module} and their declarations do not pair")
    lines = [f"module probe_top ({', '.join(ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {module} u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")
    return len(ports)


def slacks(output):
    """{(direction, port): (setup, hold)} from a session's output."""
    if not re.search(r"^probe: done$", output, re.M):
        raise ValueError("the session stopped before its last report")
    found = {}
    for direction, port, setup, hold in re.findall(r"^probe: (input|output) (\S+) (\S+) (\S+)$", output, re.M):
        values = []
        for value in (setup, hold):
            try:
                values.append(float(value))
            except ValueError:
                raise ValueError(f"port {port}: '{value}' is no number") from None
        found[(direction, port)] = tuple(values)
    if not found:
        raise ValueError("no port reported")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the block's final netlist")
    parser.add_argument("--spef", required=True, help="the block's SPEF")
    parser.add_argument("--module", default="iwt_bank")
    parser.add_argument("--view-slow", required=True, help="the block's slow view")
    parser.add_argument("--view-fast", required=True, help="the block's fast view")
    parser.add_argument("--transitions", nargs="+", default=["80/50", "0/50", "80/0", "0/0", "5/5", "30/45", "60/15"],
                        help="DATA/CLOCK in ps at every data pin and at clk: by default the corners of what the "
                             "grade allows (80 ps on data nets, 50 ps on clock nets) and points between")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/view_probe")
    options = parser.parse_args()

    for path in (options.netlist, options.spef, options.view_slow, options.view_fast):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise SystemExit(f"view_probe: FAIL: {path} does not exist or is empty")
    options.out.mkdir(parents=True, exist_ok=True)
    wrapped = options.out / "probe_top.v"
    count = wrapper(options.netlist, options.module, wrapped)
    libraries = liberty_lists()
    views = {"slow": options.view_slow, "fast": options.view_fast}
    script = Path(__file__).with_suffix(".tcl")

    pairs = []
    for text in options.transitions:
        found = re.fullmatch(r"(\d+(?:\.\d+)?)/(\d+(?:\.\d+)?)", text)
        if not found:
            parser.error(f"transitions come as DATA/CLOCK in ps, not {text}")
        pairs.append((float(found.group(1)), float(found.group(2))))
    sessions = [(side, mode, corner, pair) for side in ("flat", "view") for mode in MODES for corner in CORNERS
                for pair in pairs]
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {}
        for side, mode, corner, pair in sessions:
            files = {"PROBE_DATA_SLEW": f"{pair[0]:g}", "PROBE_CLOCK_SLEW": f"{pair[1]:g}"}
            if side == "flat":
                files.update(PROBE_NETLIST=str(Path(options.netlist).resolve()), PROBE_MODULE=options.module,
                             PROBE_SPEF=str(Path(options.spef).resolve()))
            else:
                files.update(PROBE_WRAPPER=str(wrapped.resolve()), PROBE_VIEW=str(Path(views[corner]).resolve()))
            futures[(side, mode, corner, pair)] = pool.submit(
                run_session, script, libraries[corner], files, mode, corner,
                options.out / f"{side}_{mode}_{corner}_{pair[0]:g}_{pair[1]:g}.log", options.timeout)

    results, failures = {}, []
    for session in sessions:
        output, error = futures[session].result()
        problems = [error] if error else []
        if session[0] == "flat":
            problems += spef_problems(output)
        try:
            results[session] = slacks(output)
        except ValueError as reason:
            problems.append(str(reason))
        if problems:
            failures.append(f"{' '.join(session[:3])} {session[3][0]:g}/{session[3][1]:g}: " + "; ".join(problems))
    for failure in failures:
        print(f"view_probe: FAIL {failure}")
    if failures:
        return 1

    print(f"view_probe: {options.module} ({count} ports), flat from {options.netlist} and through its views, at "
          f"{len(pairs)} pairs of transitions (data/clk, ps): {' '.join(options.transitions)}; logs in {options.out}")
    rows = [("mode", "corner", "check", "pins", "timed", "view more", "worst (ps)", "at", "data/clk", "listed apart")]
    misses = 0
    for mode in MODES:
        for corner in CORNERS:
            for check, index in (("setup", 0), ("hold", 1)):
                for direction in ("input", "output"):
                    over, timed, pins = [], 0, set()
                    for pair in pairs:
                        flat = results[("flat", mode, corner, pair)]
                        view = results[("view", mode, corner, pair)]
                        if set(flat) != set(view):
                            print(f"view_probe: FAIL {mode} {corner}: the flat and the view sessions report other ports")
                            return 1
                        for d, port in flat:
                            if d != direction:
                                continue
                            f, v = flat[(d, port)][index], view[(d, port)][index]
                            if math.isfinite(f) != math.isfinite(v):
                                print(f"view_probe: FAIL {mode} {corner} {check}: {port} is timed on one side only")
                                return 1
                            if not math.isfinite(f):
                                continue
                            timed += 1
                            if v > f + TOLERANCE_PS:
                                over.append((v - f, port, pair))
                                pins.add(port)
                    over.sort(reverse=True)
                    apart = (corner, check, direction) in OTHER_SIDE
                    if over and not apart:
                        misses += len(pins)
                    rows.append((mode, corner, check, f"{direction}s", timed // len(pairs), len(pins),
                                 f"{over[0][0]:+.2f}" if over else "-", over[0][1] if over else "-",
                                 f"{over[0][2][0]:g}/{over[0][2][1]:g}" if over else "-", "yes" if apart else ""))
    print_table(rows)
    print("view more: pins where the view reads more slack than flat timing by over "
          f"{TOLERANCE_PS} ps at any of the pairs; listed apart: the output checks that the views' delay arcs do not serve")
    print(f"view_probe: {'FAIL' if misses else 'pass'}: {misses} pins read more slack through the view "
          "outside the items listed apart")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
