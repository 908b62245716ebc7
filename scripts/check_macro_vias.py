#!/usr/bin/env python3
# ============================================================================
# check_macro_vias.py : macro-grid via enclosures against SRAM pin bars
# ============================================================================
"""Checks that the M4 enclosure of every M4-M5 via array of the macro grid
in a level's GDS lies inside an M4 supply bar of the SRAM under it, taken
from the SRAM's LEF at its placement in the level's DEF. The SRAMs have no
layout of their own, so no DRC sees the bars: the final stage draws each
enclosure 0.504 um long so that it is legal alone, and this check confirms
that every such enclosure still lies on its bar, where the SRAM's pin
takes its current.

    $PYTHON_EXE scripts/check_macro_vias.py --gds G --def D --lef L [--lef L ...]
"""

import argparse
import re
import sys

import klayout.db as db

VIA_CELL = re.compile(r"^VIA_via4_5_")
M4 = (40, 0)
ORIENTATIONS = {"N", "FN", "S", "FS"}


def read_lef_bars(path):
    """Supply bars on M4 of each macro in a LEF: {macro: (width, height, [rects])}."""
    macros = {}
    name = size = None
    rects = []
    in_supply = in_m4 = False
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name, size, rects = fields[1], None, []
            elif fields[0] == "SIZE" and name:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                in_supply = fields[1] in ("VDD", "VSS")
                in_m4 = False
            elif fields[0] == "OBS" or (fields[0] == "END" and len(fields) > 1 and fields[1] in ("VDD", "VSS")):
                in_supply = in_m4 = False
            elif fields[0] == "LAYER" and in_supply:
                in_m4 = fields[1] == "M4"
            elif fields[0] == "RECT" and in_supply and in_m4:
                rects.append(tuple(float(value) for value in fields[1:5]))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                if size is None or not rects:
                    raise SystemExit(f"check_macro_vias: {path}: macro {name} has no size or no M4 supply bars")
                macros[name] = (size[0], size[1], rects)
                name = None
    if not macros:
        raise SystemExit(f"check_macro_vias: {path}: no macro read")
    return macros


def read_def_macros(path, masters):
    """Placements of the given masters in a DEF: [(instance, master, x, y, orientation)] in um."""
    units = None
    placements = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in masters:
                if units is None:
                    raise SystemExit(f"check_macro_vias: {path}: components before the units")
                instance, master, x, y, orientation = match.groups()
                if orientation not in ORIENTATIONS:
                    raise SystemExit(f"check_macro_vias: {instance}: orientation {orientation} not handled")
                placements.append((instance, master, int(x) / units, int(y) / units, orientation))
    if not placements:
        raise SystemExit(f"check_macro_vias: {path}: no placed SRAM found")
    return placements


def placed_rect(rect, width, height, x, y, orientation):
    x0, y0, x1, y1 = rect
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    macros = {}
    for path in arguments.lef:
        macros.update(read_lef_bars(path))
    placements = read_def_macros(arguments.def_file, set(macros))

    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    bars = db.Region()
    for _, master, x, y, orientation in placements:
        width, height, rects = macros[master]
        for rect in rects:
            x0, y0, x1, y1 = placed_rect(rect, width, height, x, y, orientation)
            bars.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    bars.merge()

    layer = layout.find_layer(*M4)
    if layer is None:
        raise SystemExit(f"check_macro_vias: {arguments.gds} has no M4 layer")
    enclosures = db.Region()
    shapes = layout.top_cell().begin_shapes_rec(layer)
    while not shapes.at_end():
        if VIA_CELL.match(shapes.cell().name):
            enclosures.insert(shapes.shape().bbox().transformed(shapes.trans()))
        shapes.next()
    if enclosures.is_empty():
        raise SystemExit(f"check_macro_vias: {arguments.gds} has no M4-M5 via enclosure of the macro grid")

    over_sram = enclosures.interacting(bars)
    outside = over_sram - bars
    print(f"check_macro_vias: {len(placements)} SRAMs, {enclosures.count()} via enclosures, "
          f"{over_sram.count()} over an SRAM, {outside.count()} pieces outside its supply bars")
    if over_sram.is_empty():
        print("check_macro_vias: FAIL: no via enclosure lies over an SRAM")
        return 1
    if not outside.is_empty():
        box = outside.bbox()
        print(f"check_macro_vias: FAIL: enclosures reach beyond the SRAM bars, first near "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f})")
        return 1
    print("check_macro_vias: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
