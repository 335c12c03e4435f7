#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# early_sdf.py : early delays of an SDF scaled, or taken as the late ones
# ---------------------------------------------------------------------------
"""Scales the early (min) value of every IOPATH and INTERCONNECT delay in an SDF file, or gives the late value the early one."""

import argparse
import re
import sys
from pathlib import Path

TRIPLE = re.compile(r"\(([-0-9.eE+]*):([-0-9.eE+]*):([-0-9.eE+]*)\)")


def early(match, factor):
    earliest, typical, latest = match.groups()
    if earliest:
        earliest = f"{float(earliest) * factor:.6f}"
    return f"({earliest}:{typical}:{latest})"


def min_as_max(match):
    earliest, typical, _ = match.groups()
    return f"({earliest}:{typical}:{earliest})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    side = parser.add_mutually_exclusive_group(required=True)
    side.add_argument("--factor", type=float, help="early derate, such as 0.95")
    side.add_argument("--min-as-max", action="store_true", help="every late delay takes the early one")
    options = parser.parse_args()
    change = min_as_max if options.min_as_max else (lambda match: early(match, options.factor))

    lines, arcs = [], 0
    for line in options.source.read_text().splitlines(keepends=True):
        if "(IOPATH " in line or "(INTERCONNECT " in line:
            line, count = TRIPLE.subn(change, line)
            arcs += count > 0
        lines.append(line)
    if not arcs:
        print(f"early_sdf: FAIL: no delay in {options.source}", file=sys.stderr)
        return 1
    options.target.write_text("".join(lines))
    if options.min_as_max:
        print(f"early_sdf: {arcs} delays take their early value as the late one")
    else:
        print(f"early_sdf: {arcs} delays scaled by {options.factor:g} at their early value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
