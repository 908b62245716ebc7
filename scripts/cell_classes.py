#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : placed cells by class from a DEF
# ============================================================================
"""Counts the instances of one or more DEF files by class, one column per
file, and the figure that sign-off counts as placed cells (all but fill,
decap, tap cells and macros).

    python3 scripts/cell_classes.py build/a2a_slice/floorplan.def build/a2a_slice/final.def
    python3 scripts/cell_classes.py --detail build/a2a_top/final.def
    python3 scripts/cell_classes.py --max-hold 3133 build/a2a_slice/final.def

With --max-hold the script also holds the hold buffers of each DEF to that
count and exits with 1 where a DEF has more.
"""

import argparse
import collections
import fnmatch
import re
import sys

CLASSES = [
    "logic",
    "registers",
    "clock gates",
    "clock tree buffers",
    "repair buffers",
    "hold buffers",
    "pass-through repeaters",
    "tap cells",
    "fill and decap",
    "macros",
]
NOT_PLACED = {"tap cells", "fill and decap", "macros"}

DEFAULT_MACROS = ["fakeram_*", "fakeregfile_*", "a2a_slice"]

# Kit cell families
CELL_NAME = re.compile(r"^(?P<family>[A-Z0-9_]+?)(x[0-9p]+(DC|f)?)?_ASAP7_75t_(R|L|SL)$")
REGISTERS = {"DFFHQN", "DFFHQ", "DFFLQN", "DFFLQ", "DFFASRHQN", "SDFH", "SDFL", "DHL", "DLL"}
CLOCK_GATES = {"ICG"}
TAPS = {"TAPCELL", "TAPCELL_WITH_FILLER"}
FILL = {"FILLER", "DECAP"}
BUFFERS = {"BUF", "INV", "CKINVDC", "HB1", "HB2", "HB3", "HB4"}
COMBINATIONAL = BUFFERS | {
    "A2O1A1I", "A2O1A1O1I", "AND2", "AND3", "AND4", "AND5", "AO21", "AO211", "AO22", "AO221",
    "AO222", "AO31", "AO32", "AO322", "AO33", "AO331", "AO332", "AO333", "AOI21", "AOI211",
    "AOI22", "AOI221", "AOI222", "AOI31", "AOI311", "AOI32", "AOI321", "AOI322", "AOI33",
    "AOI331", "AOI332", "AOI333", "FA", "HA", "MAJ", "MAJI", "NAND2", "NAND3", "NAND4", "NAND5",
    "NOR2", "NOR3", "NOR4", "NOR5", "O2A1O1I", "OA21", "OA211", "OA22", "OA221", "OA222", "OA31",
    "OA33", "OA331", "OA332", "OA333", "OAI21", "OAI211", "OAI22", "OAI221", "OAI222", "OAI31",
    "OAI311", "OAI32", "OAI321", "OAI322", "OAI33", "OAI331", "OAI332", "OAI333", "OR2", "OR3",
    "OR4", "OR5", "XNOR2", "XOR2", "TIEHI", "TIELO",
}

# Names the layout flow gives to the cells it inserts
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(
    r"^((input|output|rebuffer|split|wire|load_slew|max_length|max_cap|fanout|clone)\d+"
    r"|scan_out_\d+_buffer)$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|delaybuf|clknet_)|_clock\d*$|_delay_\d+$|_tree_root$")
REMAP_NAME = re.compile(r"^remap\d+$")
# Repeaters of the pass-through hops, inserted at the floorplan, and the
# scan taps that keep scan wires off them
REPEATER_NAME = re.compile(r"^pt_in_(data|ctrl)_\d+_(launch_west|repeater_west|repeater_east)\d*$|_scan_tap$")
SYNTH_NAME = re.compile(r"^(_\d+_|\\?u_.*|\\.*)$")

DRIVER_PINS = {"Y", "GCLK"}


class DefError(Exception):
    pass


def read_def(path):
    """Returns the components as {name: master} and the names of the
    instances that drive a net of USE CLOCK."""
    components = {}
    declared = None
    clock_drivers = set()
    section = None
    ended = set()
    net_pins = []
    net_is_clock = False
    in_net = False

    def close_net():
        if net_is_clock:
            for instance, pin in net_pins:
                if pin in DRIVER_PINS:
                    clock_drivers.add(instance)

    with open(path, errors="strict") as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if section is None:
                if stripped == "END DESIGN":
                    ended.add("design")
                    break
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", stripped)
                if match:
                    section = "components"
                    declared = int(match.group(1))
                elif re.match(r"^NETS\s+\d+\s*;$", stripped):
                    section = "nets"
                    ended.add("nets started")
                continue

            if stripped == "END COMPONENTS":
                section = None
                ended.add("components")
                continue
            if stripped == "END NETS":
                if in_net:
                    close_net()
                section = None
                ended.add("nets")
                continue

            if section == "components":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    if len(fields) < 3 or fields[2].startswith(("+", ";")):
                        raise DefError(f"{path}:{number}: component without a master: {stripped[:80]}")
                    if fields[1] in components:
                        raise DefError(f"{path}:{number}: component {fields[1]} given twice")
                    components[fields[1]] = fields[2]
                elif not stripped.startswith("+") and stripped not in ("", ";"):
                    raise DefError(f"{path}:{number}: unread line in COMPONENTS: {stripped[:80]}")
                continue

            # Nets: connections come before the first routing statement.
            if stripped.startswith("- "):
                if in_net:
                    close_net()
                in_net = True
                net_is_clock = False
                net_pins = []
                routing = False
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if not in_net:
                continue
            if re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", stripped):
                routing = True
            if "USE CLOCK" in stripped:
                net_is_clock = True
            if not routing:
                head = stripped.split("+")[0]
                net_pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))

    if declared is None or "components" not in ended:
        raise DefError(f"{path}: no complete COMPONENTS section")
    if "design" not in ended or ("nets started" in ended and "nets" not in ended):
        raise DefError(f"{path}: ends before END DESIGN")
    if len(components) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components, clock_drivers


def clock_part(name):
    if name.endswith("_tree_root") or name.startswith(("clkbuf_", "clkload")):
        return "tree"
    if re.search(r"_clock\d*$", name):
        return "macro clock pins"
    if re.search(r"_delay_\d+$", name) or name.startswith("delaybuf"):
        return "delay"
    return "on a clock net"


def classify(name, master, clock_drivers, macros):
    """Returns (class, detail) for one instance, or raises DefError."""
    if any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
        return "macros", master
    match = CELL_NAME.match(master)
    if not match:
        raise DefError(f"master {master} of {name} fits no class")
    family = match.group("family")
    short = name.split("/")[-1]

    if family in FILL:
        return "fill and decap", family
    if family in TAPS:
        return "tap cells", family
    if family in CLOCK_GATES:
        return "clock gates", family
    if family in REGISTERS:
        return "registers", family
    if family not in COMBINATIONAL:
        raise DefError(f"master {master} of {name} fits no class")

    if family in BUFFERS:
        if HOLD_NAME.match(short):
            return "hold buffers", "hold"
        if name in clock_drivers or CLOCK_NAME.search(short):
            return "clock tree buffers", clock_part(short)
        if REPAIR_NAME.match(short):
            return "repair buffers", re.sub(r"\d+", "", short)
        if REPEATER_NAME.search(short):
            return "pass-through repeaters", "scan tap" if short.endswith("_scan_tap") else "repeater"
        if SYNTH_NAME.match(short):
            return "logic", "synthesis " + family.lower()
        if REMAP_NAME.match(short):
            return "logic", "remap"
        raise DefError(f"buffer {name} ({master}) has a name of no known stage")
    if REMAP_NAME.match(short):
        return "logic", "remap"
    return "logic", "tie" if family.startswith("TIE") else "gates"


def count(path, macros):
    components, clock_drivers = read_def(path)
    classes = collections.Counter()
    details = collections.Counter()
    for name, master in components.items():
        cell_class, detail = classify(name, master, clock_drivers, macros)
        classes[cell_class] += 1
        details[(cell_class, detail)] += 1
    return classes, details, len(components)


def main():
    parser = argparse.ArgumentParser(description="Placed cells by class from DEF files")
    parser.add_argument("defs", nargs="+", help="DEF files, one column each")
    parser.add_argument("--macro", action="append", default=[],
                        help="master name pattern of a macro or hardened block")
    parser.add_argument("--detail", action="store_true", help="also list the parts of each class")
    parser.add_argument("--max-hold", type=int, default=None,
                        help="most hold buffers that each DEF may hold; more fails")
    arguments = parser.parse_args()
    macros = DEFAULT_MACROS + arguments.macro

    columns = []
    try:
        for path in arguments.defs:
            columns.append((path,) + count(path, macros))
    except (DefError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"cell_classes: {error}")

    labels = [path.split("/")[-1].removesuffix(".def") for path, *_ in columns]
    if len(set(labels)) < len(labels):
        labels = ["/".join(path.split("/")[-2:]).removesuffix(".def") for path, *_ in columns]
    width = max(10, *(len(label) + 1 for label in labels))
    print(f"{'class':<28}" + "".join(f"{label:>{width}}" for label in labels))

    rows = []
    for cell_class in CLASSES:
        rows.append((cell_class, [classes[cell_class] for _, classes, _, _ in columns]))
        if arguments.detail:
            parts = sorted({detail for _, _, details, _ in columns
                            for (owner, detail) in details if owner == cell_class})
            for part in parts:
                rows.append(("  " + part, [details[(cell_class, part)] for _, _, details, _ in columns]))
    rows.append(("all instances", [total for _, _, _, total in columns]))
    rows.append(("placed (sign-off)", [sum(classes[c] for c in CLASSES if c not in NOT_PLACED)
                                       for _, classes, _, _ in columns]))
    for label, values in rows:
        print(f"{label[:27]:<28}" + "".join(f"{value:>{width},}" for value in values))

    if arguments.max_hold is not None:
        over = 0
        for path, classes, _, _ in columns:
            held = classes["hold buffers"]
            verdict = "PASS" if held <= arguments.max_hold else "FAIL"
            over += verdict == "FAIL"
            print(f"{verdict}: {path}: {held:,} hold buffers, at most {arguments.max_hold:,}")
        if over:
            sys.exit(1)


if __name__ == "__main__":
    main()
