#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_checks.py : one view's check arcs into another view
# ---------------------------------------------------------------------------
"""Replaces the setup and hold arcs of a Liberty view with those of a second view of the same block."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling",
          "recovery_rising", "recovery_falling", "removal_rising", "removal_falling")
HEADER = re.compile(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")


def groups(text, start=0, end=None):
    """Top-level groups between start and end as (kind, argument, start, body start, end)."""
    end = len(text) if end is None else end
    found, position = [], start
    while True:
        match = HEADER.search(text, position, end)
        if not match:
            return found
        depth, index = 1, match.end()
        while depth:
            if index >= end:
                raise ValueError(f"unbalanced group {match.group(1)}({match.group(2)})")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1), match.group(2).strip().strip('"'), match.start(), match.end(), index))
        position = index


def check_arcs(text):
    """Check arcs by (pin, related pin, timing type) with their spans."""
    arcs = {}

    def visit(start, end):
        for kind, argument, begin, body, finish in groups(text, start, end):
            if kind == "pin":
                for inner, _, arc_begin, arc_body, arc_end in groups(text, body, finish - 1):
                    if inner != "timing":
                        continue
                    arc = text[arc_begin:arc_end]
                    kind_match = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
                    if not kind_match or kind_match.group(1) not in CHECKS:
                        continue
                    related = re.search(r'related_pin\s*:\s*"([^"]*)"', arc)
                    key = (argument, related.group(1) if related else "", kind_match.group(1))
                    if key in arcs:
                        raise ValueError(f"check arc {key} is written twice")
                    arcs[key] = (arc_begin, arc_end)
            elif kind in ("library", "cell", "bus", "bundle"):
                visit(body, finish - 1)

    visit(0, len(text))
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("delays", type=Path, help="view whose delay arcs are kept")
    parser.add_argument("checks", type=Path, help="view whose check arcs are taken")
    parser.add_argument("target", type=Path)
    options = parser.parse_args()

    delays = options.delays.read_text()
    checks = options.checks.read_text()
    kept, taken = check_arcs(delays), check_arcs(checks)
    if not kept or set(kept) != set(taken):
        missing = sorted(set(kept) ^ set(taken))
        print(f"view_checks: FAIL: {len(kept)} and {len(taken)} check arcs do not pair, e.g. {missing[:3]}",
              file=sys.stderr)
        return 1

    # Check arcs of write_timing_model are scalar, so no table template is
    # carried from one library into the other
    for key, (begin, end) in taken.items():
        if re.search(r"_constraint\s*\(\s*(?!scalar)", checks[begin:end]):
            print(f"view_checks: FAIL: check arc {key} uses a table template", file=sys.stderr)
            return 1

    pieces, position = [], 0
    for key, (begin, end) in sorted(kept.items(), key=lambda item: item[1][0]):
        pieces.append(delays[position:begin])
        begin_taken, end_taken = taken[key]
        pieces.append(checks[begin_taken:end_taken])
        position = end
    pieces.append(delays[position:])
    options.target.write_text("".join(pieces))
    print(f"view_checks: {len(kept)} check arcs of {options.checks.name} into {options.target.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
