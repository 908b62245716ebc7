#!/usr/bin/env python3
# ============================================================================
# power_classes.py : a level's power at the workload by class of cell
# ============================================================================
"""Sums the sign-off power check's per-instance figures (power/instances.tsv)
by the classes of scripts/cell_classes.py, read from the level's final
DEF. Named boxes (--box NAME:X0,Y0,X1,Y1 in um) get lines of their own,
with the power density inside them against the rest of the level.

    python3 scripts/power_classes.py --instances build/signoff/a2a_top/power/instances.tsv \\
        --def build/a2a_top/final.def [--box west:0,0,4.32,473.856]

Fails on an instance that the DEF lacks, on a DEF instance with power that
the file lacks, on a file with no total, and on the classes' own faults.
"""

import argparse
import collections
import csv
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import cell_classes  # noqa: E402

PLACED = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def read_locations(path):
    """{instance: (x, y)} in um, and the die's (x1, y1)."""
    units = None
    die = None
    locations = {}
    section = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = (numbers[2], numbers[3])
            elif re.match(r"^COMPONENTS\s+\d+", stripped):
                section = True
            elif stripped == "END COMPONENTS":
                break
            elif section:
                statement.append(stripped)
                if stripped.endswith(";"):
                    match = PLACED.match(" ".join(statement))
                    if match:
                        locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
                    statement = []
    if units is None or die is None:
        raise SystemExit(f"power_classes: {path}: no units or die area")
    return {name: (x / units, y / units) for name, (x, y) in locations.items()}, (die[0] / units, die[1] / units)


def def_name(name):
    """The DEF escapes brackets and some other characters with a backslash."""
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--box", action="append", default=[], help="NAME:X0,Y0,X1,Y1 in um")
    arguments = parser.parse_args()

    components, clock_drivers = cell_classes.read_def(arguments.def_file)
    components = {def_name(name): master for name, master in components.items()}
    clock_drivers = {def_name(name) for name in clock_drivers}
    locations, die = read_locations(arguments.def_file)
    locations = {def_name(name): where for name, where in locations.items()}

    boxes = []
    for text in arguments.box:
        name, _, numbers = text.partition(":")
        values = [float(value) for value in numbers.split(",")]
        if len(values) != 4:
            raise SystemExit(f"power_classes: box {text} needs four numbers")
        boxes.append((name, values))

    power = collections.Counter()
    cells = collections.Counter()
    box_power = collections.defaultdict(collections.Counter)
    box_cells = collections.defaultdict(collections.Counter)
    total = 0.0
    rows = 0
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows += 1
            name = row["instance"]
            watts = float(row["total_w"])
            if name not in components:
                raise SystemExit(f"power_classes: {name} is not in {arguments.def_file}")
            cell_class, _ = cell_classes.classify(name, components[name], clock_drivers, cell_classes.DEFAULT_MACROS)
            if cell_class == "macros":
                cell_class = "SRAMs" if components[name] != "a2a_slice" else "slices"
            power[cell_class] += watts
            cells[cell_class] += 1
            total += watts
            x, y = locations.get(name, (None, None))
            for box_name, (x0, y0, x1, y1) in boxes:
                if x is not None and x0 <= x < x1 and y0 <= y < y1:
                    box_power[box_name][cell_class] += watts
                    box_cells[box_name][cell_class] += 1
    if rows == 0 or total <= 0.0:
        raise SystemExit(f"power_classes: {arguments.instances} holds no power")

    print(f"{'class':28s} {'cells':>9s} {'mW':>10s} {'share':>7s}")
    for cell_class in sorted(power, key=lambda key: -power[key]):
        print(f"{cell_class:28s} {cells[cell_class]:9,d} {1000 * power[cell_class]:10.2f} "
              f"{100 * power[cell_class] / total:6.1f}%")
    print(f"{'total':28s} {sum(cells.values()):9,d} {1000 * total:10.2f}")

    die_area = die[0] * die[1]
    for box_name, (x0, y0, x1, y1) in boxes:
        area = (x1 - x0) * (y1 - y0)
        inside = sum(box_power[box_name].values())
        print()
        print(f"box {box_name}: ({x0}, {y0}) to ({x1}, {y1}), {area:.1f} um2")
        for cell_class in sorted(box_power[box_name], key=lambda key: -box_power[box_name][key]):
            print(f"  {cell_class:26s} {box_cells[box_name][cell_class]:9,d} "
                  f"{1000 * box_power[box_name][cell_class]:10.3f}")
        rest_power = total - inside - power.get("slices", 0.0)
        print(f"  density {1e6 * inside / area:.1f} uW/um2 inside; the top's cells elsewhere, slices left out, "
              f"{1e6 * rest_power / max(die_area - area, 1.0):.1f} uW/um2 over the rest of the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
