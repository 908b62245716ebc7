#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : slice abstract against the top's tracks and straps
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SUPPLY_USES = {"POWER", "GROUND"}


class AbstractError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_abstract(path, dbu):
    """Outline and pins of the one macro of an abstract LEF, in DEF units."""
    macro, size, pins = None, None, {}
    pin, use, layer = None, None, None
    in_obstruction = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if macro:
                raise AbstractError(f"{path}: more than one macro")
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
            pins[pin] = {"use": use, "rects": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
            pin = None
            in_obstruction = in_obstruction and words[1] != macro
        elif words[0] == "LAYER" and pin and not in_obstruction:
            layer = words[1]
        elif words[0] == "RECT" and pin and not in_obstruction:
            if layer is None or len(words) != 5:
                raise AbstractError(f"{path}:{number}: RECT not read")
            x0, y0, x1, y1 = (round(float(word) * dbu) for word in words[1:])
            pins[pin]["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not macro or not size:
        raise AbstractError(f"{path}: no macro with a SIZE")
    if not pins or any(not pin["rects"] for pin in pins.values()):
        raise AbstractError(f"{path}: a pin without shapes, or no pins")
    return macro, size, pins


def layer_directions(path):
    text = Path(path).read_text()
    directions = {}
    for layer, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"\bTYPE\s+ROUTING\b", body):
            match = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)\b", body)
            if match:
                directions[layer] = match.group(1)
    if not directions:
        raise AbstractError(f"{path}: no routing layer directions")
    return directions


def read_top(path, macro, strap_layer):
    """Units, die, tracks, placements of the macro and supply straps of a
    top-level DEF."""
    top = {"dbu": None, "die": None, "tracks": {}, "placements": {}, "straps": []}
    section, net = None, None
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|COVER)\s*"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\w+\s+)?"
                      r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+?)(?:\s+-?\d+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    top["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    top["die"] = numbers[:4]
                elif line.startswith("TRACKS"):
                    words = line.replace(";", " ").split()
                    axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                    for layer in words[8:]:
                        top["tracks"].setdefault((layer, axis), []).append((start, count, step))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("SPECIALNETS"):
                    section = "specialnets"
            elif section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                elif macro in line:
                    match = placement.match(line)
                    if match and match.group(2) == macro:
                        name, _, x, y, orientation = match.groups()
                        top["placements"][name] = (int(x), int(y), orientation)
            elif section == "specialnets":
                if line.startswith("END SPECIALNETS"):
                    break
                header = re.match(r"^\s*-\s+(\S+)", line)
                if header:
                    net = header.group(1)
                for layer, width, x0, y0, x1, y1 in wire.findall(line):
                    if layer != strap_layer or int(width) == 0:
                        continue
                    x1 = int(x0) if x1 == "*" else int(x1)
                    y1 = int(y0) if y1 == "*" else int(y1)
                    x0, y0, half = int(x0), int(y0), int(width) // 2
                    if x0 == x1:
                        top["straps"].append((net, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                    elif y0 == y1:
                        top["straps"].append((net, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    if not top["dbu"] or not top["die"] or not top["tracks"]:
        raise AbstractError(f"{path}: units, die area or tracks not found")
    if not top["straps"]:
        raise AbstractError(f"{path}: no {strap_layer} supply straps found")
    return top


def floorplan_positions(path):
    """Instance, x, y and orientation from the table of section 2."""
    lines = Path(path).read_text().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if re.match(r"2\.\s+Slices\s*$", line)), None)
    if start is None:
        raise AbstractError(f"{path}: no section 2 (Slices)")
    positions = {}
    for line in lines[start + 2:]:
        if re.match(r"\d+\.\s+\S", line):
            break
        words = line.split()
        if len(words) == 5 and re.fullmatch(r"u_slice\d+", words[0]):
            positions[words[0]] = (float(words[2]), float(words[3]), words[4])
    if not positions:
        raise AbstractError(f"{path}: no slice positions in section 2")
    return positions


# ============================================================================
# Geometry
# ============================================================================

def place(rect, origin, size, orientation):
    """A rectangle of the macro in the top's frame; the origin is the lower
    left corner of the placed outline, as in DEF."""
    x0, y0, x1, y1 = rect
    width, height = size
    x, y = origin
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return x + x0, y + y0, x + x1, y + y1


def on_track(centre_twice, grids):
    if centre_twice % 2:
        return False
    centre = centre_twice // 2
    return any(centre >= start and (centre - start) % step == 0 and (centre - start) // step < count
               for start, count, step in grids)


def check_instance(name, origin, orientation, size, pins, top, directions, strap_layer, supply_layer):
    faults = []
    width, height = size
    x, y = origin
    label = f"{name} {ORIENTATIONS[orientation]}"
    die_centre = (top["die"][0] + top["die"][2]) / 2
    spine_edge = x + width if x + width / 2 < die_centre else x

    # Signal pins on the spine-facing edge and on a track of their layer
    signal_pins = 0
    for pin, data in pins.items():
        if data["use"] in SUPPLY_USES:
            continue
        signal_pins += 1
        for layer, *rect in data["rects"]:
            px0, py0, px1, py1 = place(rect, origin, size, orientation)
            if spine_edge not in (px0, px1):
                faults.append(f"{label}: {pin} not on the spine-facing edge")
            direction = directions.get(layer)
            if direction == "HORIZONTAL":
                grids, centre_twice, axis = top["tracks"].get((layer, "Y")), py0 + py1, "y"
            elif direction == "VERTICAL":
                grids, centre_twice, axis = top["tracks"].get((layer, "X")), px0 + px1, "x"
            else:
                faults.append(f"{label}: {pin} on {layer}, which has no routing direction")
                continue
            if not grids:
                faults.append(f"{label}: the top has no {layer} tracks for {pin}")
            elif not on_track(centre_twice, grids):
                faults.append(f"{label}: {pin} on {layer} at {axis} = "
                              f"{centre_twice / 2 / top['dbu']:.4f} um is off the top's tracks")

    # Supply pins crossed by straps of their own net. Shapes on other layers
    # are the rails' ends at the outline, which the top does not feed.
    bands, least, stubs = 0, {}, 0
    for pin, data in pins.items():
        if data["use"] not in SUPPLY_USES:
            continue
        spans = {}
        for layer, *rect in data["rects"]:
            if layer != supply_layer:
                stubs += 1
                continue
            px0, py0, px1, py1 = place(rect, origin, size, orientation)
            if directions.get(layer) == "HORIZONTAL":
                spans.setdefault((layer, py0, py1), []).append((px0, px1))
            else:
                spans.setdefault((layer, px0, px1), []).append((py0, py1))

        # A band is one run of touching shapes along the strap.
        merged = []
        for key, intervals in spans.items():
            intervals.sort()
            low, high = intervals[0]
            for start, end in intervals[1:]:
                if start > high:
                    merged.append((key, (low, high)))
                    low = start
                high = max(high, end)
            merged.append((key, (low, high)))
        for (layer, edge0, edge1), (low, high) in merged:
            bands += 1
            horizontal = directions.get(layer) == "HORIZONTAL"
            crossings = 0
            for net, sx0, sy0, sx1, sy1 in top["straps"]:
                if net != pin:
                    continue
                if horizontal and sx0 >= low and sx1 <= high and sy0 <= edge0 and sy1 >= edge1:
                    crossings += 1
                elif not horizontal and sy0 >= low and sy1 <= high and sx0 <= edge0 and sx1 >= edge1:
                    crossings += 1
            least[pin] = min(least.get(pin, crossings), crossings)
            if crossings == 0:
                across, along = ("y", "x") if horizontal else ("x", "y")
                faults.append(f"{label}: {pin} on {layer} at {across} = {(edge0 + edge1) / 2 / top['dbu']:.3f} um, "
                              f"{along} = {low / top['dbu']:.3f} to {high / top['dbu']:.3f} um, "
                              f"meets no {strap_layer} strap of {pin}")
        if not merged:
            faults.append(f"{label}: {pin} has no shape on {supply_layer}")
    summary = (f"{name:<10} {ORIENTATIONS.get(orientation, orientation):<5} {x / top['dbu']:>9.3f} "
               f"{y / top['dbu']:>9.3f} {signal_pins:>8} {bands:>7} {stubs:>6} "
               + " ".join(f"{pin}>={count}" for pin, count in sorted(least.items())))
    return faults, summary


# ============================================================================
# Check
# ============================================================================

def check(arguments):
    directions = layer_directions(arguments.tech_lef)
    top = read_top(arguments.top_def, arguments.macro, arguments.strap_layer)
    macro, size, pins = read_abstract(arguments.lef, top["dbu"])
    if macro != arguments.macro:
        raise AbstractError(f"{arguments.lef}: macro {macro}, expected {arguments.macro}")
    positions = floorplan_positions(arguments.floorplan)

    faults, lines = [], []
    for name, (x, y, orientation) in sorted(positions.items()):
        origin = (round(x * top["dbu"]), round(y * top["dbu"]))
        built = top["placements"].get(name)
        if built is None:
            faults.append(f"{name}: not placed in {arguments.top_def}")
        elif (built[0], built[1]) != origin or ORIENTATIONS.get(built[2]) != orientation:
            faults.append(f"{name}: {x:.3f}, {y:.3f} {orientation} in the floorplan note, "
                          f"{built[0] / top['dbu']:.3f}, {built[1] / top['dbu']:.3f} "
                          f"{ORIENTATIONS.get(built[2], built[2])} in the top's layout")
        code = {value: key for key, value in ORIENTATIONS.items()}.get(orientation)
        if code is None:
            faults.append(f"{name}: orientation {orientation} not read")
            continue
        instance_faults, summary = check_instance(name, origin, code, size, pins, top, directions,
                                                  arguments.strap_layer, arguments.supply_layer)
        faults += instance_faults
        lines.append(summary)
    missing = {"R0", "MY"} - {orientation for _, _, orientation in positions.values()}
    if missing:
        faults.append(f"the floorplan note places no slice in {' or '.join(sorted(missing))}")

    report = [f"abstract     {arguments.lef}",
              f"top layout   {arguments.top_def}",
              f"supply       {arguments.supply_layer} pins of the slice, {arguments.strap_layer} straps of the top "
              f"({len(top['straps'])})",
              "",
              f"{'instance':<10} {'orient':<5} {'x (um)':>9} {'y (um)':>9} {'signals':>8} {'bands':>7} "
              f"{'stubs':>6} least straps on a band",
              *lines, ""]
    report += [f"FAIL: {fault}" for fault in faults[:100]]
    if len(faults) > 100:
        report.append(f"FAIL: {len(faults) - 100} more")
    report.append(f"abstract check {'failed' if faults else 'passed'}: {len(faults)} faults")
    return faults, "\n".join(report) + "\n"


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Slice abstract in R0 and MY against the top's tracks and straps")
    parser.add_argument("--lef", required=True, help="abstract LEF of the slice")
    parser.add_argument("--top-def", required=True, help="DEF of the top with its tracks, slices and straps")
    parser.add_argument("--tech-lef", default=f"{flow_home}/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--floorplan", default=str(ROOT / "doc" / "floorplan.rst"))
    parser.add_argument("--macro", default="a2a_slice")
    parser.add_argument("--supply-layer", default="M6", help="layer of the slice's supply pins")
    parser.add_argument("--strap-layer", default="M7", help="layer of the top's straps that cross them")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        faults, report = check(arguments)
    except (AbstractError, OSError, ValueError, IndexError) as error:
        faults, report = [str(error)], f"FAIL: {error}\nabstract check failed\n"
    sys.stdout.write(report)
    if arguments.report:
        Path(arguments.report).write_text(report)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
