#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_grid.py : one timing view indexed by the transitions at its pins
# ---------------------------------------------------------------------------
"""Merges views of one block, each written at one clock-pin and one data-pin transition, into one view whose arcs are indexed by those transitions."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_checks import CHECKS, groups  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TEMPLATE = re.compile(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}")
VALUES = re.compile(r'values\s*\(\s*"([^"]*)"\s*\)')
INDEX = re.compile(r'index_1\s*\(\s*"([^"]*)"\s*\)')
# Agreement in ps between points whose arcs do not depend on the transition
# that tells them apart
AGREE_PS = 0.01


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def joined(values):
    return ", ".join(f"{value:.5f}" for value in values)


def arcs(text):
    """Timing groups in order, as (pin, related pin, timing type) with their spans, and the clock pins."""
    found, clocks = [], set()

    def visit(start, end):
        for kind, argument, begin, body, finish in groups(text, start, end):
            if kind == "pin":
                pin = text[body:finish]
                if re.search(r"^\s*clock\s*:\s*true\s*;", pin, re.M):
                    clocks.add(argument)
                for inner, _, arc_begin, arc_body, arc_end in groups(text, body, finish - 1):
                    if inner != "timing":
                        continue
                    arc = text[arc_begin:arc_end]
                    kind_match = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
                    related = re.search(r'related_pin\s*:\s*"([^"]*)"', arc)
                    found.append(((argument, related.group(1) if related else "",
                                   kind_match.group(1) if kind_match else "combinational"),
                                  arc_begin, arc_end))
            elif kind in ("library", "cell", "bus", "bundle"):
                visit(body, finish - 1)

    visit(0, len(text))
    keys = [key for key, *_ in found]
    if len(set(keys)) != len(keys):
        raise ValueError("a timing arc is written twice")
    return found, clocks


def tables(arc):
    """Tables of one timing group: kind -> (template, loads or None, values)."""
    found = {}
    for kind, template, begin, body, finish in groups(arc, arc.index("{") + 1, len(arc) - 1):
        if kind not in TABLES:
            continue
        table = arc[body:finish]
        values = VALUES.findall(table)
        if len(values) != 1:
            raise ValueError(f"table {kind}({template}) is not one row")
        index = INDEX.search(table)
        found[kind] = (template, numbers(index.group(1)) if index else None, numbers(values[0]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("target", type=Path)
    parser.add_argument("--delay-guard", type=float, required=True,
                        help="ps added to every delay of a delay arc: positive for a late view, negative for an early")
    parser.add_argument("points", nargs="+", help="CLOCK_PS DATA_PS VIEW, repeated")
    options = parser.parse_args()
    if len(options.points) % 3:
        parser.error("points come as CLOCK_PS DATA_PS VIEW")

    views = {}
    for clock, data, path in zip(*[iter(options.points)] * 3):
        views[(float(clock), float(data))] = Path(path).read_text()
    clocks = sorted({clock for clock, _ in views})
    datas = sorted({data for _, data in views})
    missing = [(clock, data) for clock in clocks for data in datas if (clock, data) not in views]
    if missing or len(clocks) < 2 or len(datas) < 2:
        print(f"view_grid: FAIL: the points do not fill a grid of two transitions or more on each side"
              f" (missing {missing[:3]})", file=sys.stderr)
        return 1

    base_text = views[(clocks[0], datas[0])]
    base, clock_pins = arcs(base_text)
    parsed = {point: arcs(text)[0] for point, text in views.items()}
    for point, found in parsed.items():
        if [key for key, *_ in found] != [key for key, *_ in base]:
            print(f"view_grid: FAIL: the view at {point} has other arcs than the one at"
                  f" {(clocks[0], datas[0])}", file=sys.stderr)
            return 1

    templates = {name: numbers(INDEX.search(body).group(1)) for name, body in TEMPLATE.findall(base_text)
                 if INDEX.search(body)}
    new_templates, pieces, position = {}, [], 0
    worst = 0.0
    for number, (key, begin, end) in enumerate(base):
        arc = base_text[begin:end]
        per_point = {point: tables(views[point][found[number][1]:found[number][2]])
                     for point, found in parsed.items()}
        check = key[2] in CHECKS
        # A delay arc from a clock pin, or a clock pin's own insertion,
        # takes the clock pin's transition; any other delay arc its input's
        by_clock = not check and (key[1] or key[0]) in clock_pins
        replaced = arc
        for kind, (template, loads, _) in tables(arc).items():
            if check:
                if loads is not None:
                    print(f"view_grid: FAIL: check arc {key} is not scalar", file=sys.stderr)
                    return 1
                rows = [[per_point[(clock, data)][kind][2][0] for data in datas] for clock in clocks]
                name = "view_check_transitions"
                new_templates[name] = ("related_pin_transition", clocks, "constrained_pin_transition", datas)
                body = (f'{kind}({name}) {{\n          index_1("{joined(clocks)}");\n'
                        f'          index_2("{joined(datas)}");\n'
                        f'          values({", ".join(chr(34) + joined(row) + chr(34) for row in rows)});\n        }}')
            else:
                axis = clocks if by_clock else datas
                points = [(slew, datas[0]) if by_clock else (clocks[0], slew) for slew in axis]
                rows = [per_point[point][kind][2] for point in points]
                if kind.startswith("cell_"):
                    rows = [[value + options.delay_guard for value in row] for row in rows]
                # The transition on the other side must not move this arc:
                # the views on the first clock-pin transition, and on the
                # first data-pin transition, write delay arcs of their own
                for point, found in per_point.items():
                    if point[0 if by_clock else 1] != (clocks[0] if by_clock else datas[0]):
                        continue
                    reference = per_point[(point[0], datas[0]) if by_clock else (clocks[0], point[1])]
                    spread = max(abs(a - b) for a, b in zip(found[kind][2], reference[kind][2]))
                    worst = max(worst, spread)
                    if spread > AGREE_PS:
                        print(f"view_grid: FAIL: {kind} of arc {key} moves by {spread:.3f} ps with the"
                              f" transition it is not indexed by", file=sys.stderr)
                        return 1
                side = "clock" if by_clock else "data"
                if loads is None:
                    name = f"view_{side}_transitions"
                    new_templates[name] = ("input_net_transition", axis)
                    body = (f'{kind}({name}) {{\n          index_1("{joined(axis)}");\n'
                            f'          values("{joined([row[0] for row in rows])}");\n        }}')
                else:
                    # A table may give indices of its own beside its template's,
                    # and each new table names both of its own
                    if template not in templates:
                        print(f"view_grid: FAIL: arc {key} table {kind} names no template of the view ({template})",
                              file=sys.stderr)
                        return 1
                    name = f"view_{side}_{template}"
                    new_templates[name] = ("input_net_transition", axis, "total_output_net_capacitance",
                                           templates[template])
                    body = (f'{kind}({name}) {{\n          index_1("{joined(axis)}");\n'
                            f'          index_2("{joined(loads)}");\n'
                            f'          values({", ".join(chr(34) + joined(row) + chr(34) for row in rows)});\n'
                            f'        }}')
            spans = [(b, f) for k, _, b, _, f in groups(replaced, replaced.index("{") + 1, len(replaced) - 1)
                     if k == kind]
            b, f = spans[0]
            replaced = replaced[:b] + body + replaced[f:]
        pieces.append(base_text[position:begin])
        pieces.append(replaced)
        position = end
    pieces.append(base_text[position:])
    text = "".join(pieces)

    # The new templates follow the last one that the views already have
    declared = []
    for name, axes in sorted(new_templates.items()):
        lines = [f"  lu_table_template({name}) {{"]
        for number in range(len(axes) // 2):
            lines.append(f"    variable_{number + 1} : {axes[2 * number]};")
        for number in range(len(axes) // 2):
            lines.append(f'    index_{number + 1}("{joined(axes[2 * number + 1])}");')
        lines.append("  }")
        declared.append("\n".join(lines) + "\n")
    last = list(TEMPLATE.finditer(text))
    at = last[-1].end() + 1 if last else text.index("{") + 1
    text = text[:at] + ("" if last else "\n") + "".join(declared) + text[at:]
    options.target.write_text(text)
    print(f"view_grid: {len(base)} arcs of {len(views)} views, delays {options.delay_guard:+g} ps, indexed by {len(clocks)} clock-pin transitions"
          f" ({joined(clocks)} ps) and {len(datas)} data-pin transitions ({joined(datas)} ps) into"
          f" {options.target.name}; arcs on the other side agree within {worst:.4f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
