#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_cells.py : SLVT share, hold buffers and starting utilization
# ---------------------------------------------------------------------------
"""Holds a level's cells to the SLVT, hold-buffer and starting-utilization limits."""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SLVT_LIMIT_PCT = 35.0
HOLD_LIMIT_PCT = 10.0

# Starting utilization of each level. The bank's figure counts cells, scan
# twins and macros over the core, and the top's counts the cells before
# scan over the rows of the cross, whose size the routing demand sets.
PLAN = {
    "iwt_bank": {"figure": "core", "scan": True, "plan_pct": 56.0},
    "iwt_top":  {"figure": "rows", "scan": False, "plan_pct": 10.0},
}
TOLERANCE_PCT = 2.0

# Repair names every hold buffer it inserts hold<N>
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
SLVT_NAME = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
TAP_TYPES = {"CORE_WELLTAP"}
SCAN_TWIN = (re.compile(r"^DFFHQNx(\d)_"), r"SDFHx\1_")


# ---------------------------------------------------------------------------
# Database reader, run inside openroad -python
# ---------------------------------------------------------------------------

def dump_layout(database, target):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"{database} holds no block")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    masters = {}
    for library in db.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = {"type": master.getType(), "block": bool(master.isBlock()),
                                         "area": master.getWidth() * master.getHeight() / scale ** 2}

    layout = {
        "design": block.getName(),
        "core": [core.xMin() / scale, core.yMin() / scale, core.xMax() / scale, core.yMax() / scale],
        "row_area": sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / scale ** 2,
        "masters": masters,
        "instances": [[inst.getName(), inst.getMaster().getName()] for inst in block.getInsts()],
    }
    Path(target).write_text(json.dumps(layout))


def read_layout(database, timeout):
    if not database.is_file():
        raise SystemExit(f"check_cells: FAIL: {database} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        target = Path(folder) / "layout.json"
        try:
            result = subprocess.run(["openroad", "-python", "-no_splash", __file__, "--dump", str(database), str(target)],
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"check_cells: FAIL: openroad took more than {timeout} s to read {database}")
        if result.returncode or not target.is_file():
            raise SystemExit(f"check_cells: FAIL: openroad could not read {database}:\n"
                             f"{result.stdout[-1500:]}{result.stderr[-1500:]}")
        layout = json.loads(target.read_text())
    if not layout["instances"]:
        raise SystemExit(f"check_cells: FAIL: {database} holds no instance")
    unknown = sorted({master for _, master in layout["instances"]} - layout["masters"].keys())
    if unknown:
        raise SystemExit(f"check_cells: FAIL: {database} uses masters without LEF: {unknown[:5]}")
    return layout


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

def kind(master_name, master):
    if master["block"]:
        return "macro"
    if master["type"] in PHYSICAL_TYPES or PHYSICAL_NAME.match(master_name):
        return "tap" if master["type"] in TAP_TYPES else "physical"
    if master["type"].startswith("CORE"):
        return "cell"
    raise SystemExit(f"check_cells: FAIL: master {master_name} of type {master['type']} is neither cell nor macro")


def cell_figures(layout):
    masters = layout["masters"]
    cells = slvt = hold_count = 0
    cell_area = hold_area = 0.0
    for name, master_name in layout["instances"]:
        master = masters[master_name]
        if kind(master_name, master) != "cell":
            continue
        cells += 1
        cell_area += master["area"]
        if SLVT_NAME.search(master_name):
            slvt += 1
        if HOLD_NAME.search(name):
            hold_count += 1
            hold_area += master["area"]
    if not cells:
        raise SystemExit("check_cells: FAIL: the layout holds no standard cell")
    return {"cells": cells, "cell_area": cell_area, "slvt": slvt, "hold_count": hold_count, "hold_area": hold_area}


def start_figures(layout, plan):
    masters = layout["masters"]
    cells = macros = twins = 0.0
    for _, master_name in layout["instances"]:
        master = masters[master_name]
        what = kind(master_name, master)
        if what == "macro":
            macros += master["area"]
        elif what in ("cell", "tap"):
            cells += master["area"]
            twin = SCAN_TWIN[0].sub(SCAN_TWIN[1], master_name)
            if plan["scan"] and twin != master_name:
                if twin not in masters:
                    raise SystemExit(f"check_cells: FAIL: no scan twin {twin} for {master_name}")
                twins += masters[twin]["area"] - master["area"]
    x0, y0, x1, y1 = layout["core"]
    core_area = (x1 - x0) * (y1 - y0)
    if core_area <= 0 or layout["row_area"] <= 0:
        raise SystemExit("check_cells: FAIL: the start layout has no core area or no rows")
    if plan["figure"] == "core":
        measured = 100 * (cells + twins + macros) / core_area
    else:
        measured = 100 * (cells + twins) / layout["row_area"]
    return {"cells": cells, "twins": twins, "macros": macros, "core_area": core_area,
            "row_area": layout["row_area"], "measured": measured}


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def print_table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for index, row in enumerate(rows):
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", type=Path, help="database for the SLVT share and hold buffers (6_final.odb)")
    parser.add_argument("--start", type=Path, required=True, help="floorplan or pre-repair database for the utilization")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each openroad read")
    options = parser.parse_args()

    layout = read_layout(options.layout, options.timeout)
    start = read_layout(options.start, options.timeout)
    if start["design"] != layout["design"]:
        raise SystemExit(f"check_cells: FAIL: {options.start} holds {start['design']}, {options.layout} holds {layout['design']}")
    plan = PLAN.get(layout["design"])
    if plan is None:
        raise SystemExit(f"check_cells: FAIL: no utilization plan for {layout['design']}")

    figures = cell_figures(layout)
    slvt_pct = 100 * figures["slvt"] / figures["cells"]
    hold_pct = 100 * figures["hold_area"] / figures["cell_area"]
    utilization = start_figures(start, plan)
    low = plan["plan_pct"] - TOLERANCE_PCT
    high = plan["plan_pct"] + TOLERANCE_PCT

    results = [
        ("SLVT share", f"{figures['slvt']:,} of {figures['cells']:,} cells", f"{slvt_pct:.1f}%",
         f"at most {SLVT_LIMIT_PCT:g}%", slvt_pct <= SLVT_LIMIT_PCT),
        ("hold buffers", f"{figures['hold_count']:,}, {figures['hold_area']:.2f} of {figures['cell_area']:.2f} um2",
         f"{hold_pct:.1f}%", f"at most {HOLD_LIMIT_PCT:g}%", hold_pct <= HOLD_LIMIT_PCT),
        ("starting utilization",
         (f"{utilization['cells']:.1f} + {utilization['twins']:.1f} scan + {utilization['macros']:.1f} macros "
          f"over {utilization['core_area']:.1f} um2 core") if plan["figure"] == "core" else
         (f"{utilization['cells']:.1f} um2 cells over {utilization['row_area']:.1f} um2 of rows"),
         f"{utilization['measured']:.1f}%", f"{plan['plan_pct']:g} +/- {TOLERANCE_PCT:g}%",
         low <= utilization["measured"] <= high),
    ]

    print(f"check_cells: {layout['design']}, cells from {options.layout}, start from {options.start}")
    print_table([("figure", "count", "value", "limit", "result")]
                + [(name, count, value, limit, "pass" if ok else "FAIL") for name, count, value, limit, ok in results])
    failed = sum(1 for *_, ok in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


# openroad -python ends with status 1 on any sys.exit, so the reader returns
# without it.
if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump_layout(sys.argv[2], sys.argv[3])
    else:
        sys.exit(main())
