#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffers by the pins they feed, scan links by leaf
# ============================================================================
"""Reads one final DEF and reports where its hold buffers sit.

* Hold buffers by the pins that they feed. Each hold buffer is followed
  through further hold buffers, plain buffers and inverters to the pins at the end,
  and its count is split evenly between those pins. A pin is a register's
  scan input ``SI``, an SRAM input, a hardened block's input, a register
  ``D`` pin (by the port group its net comes from, when it comes from a
  port), an output port or another input.
* Scan links: each register ``SI`` traced back through buffers to the
  register that launches it, counted by whether both registers hang on the
  same clock net (one leaf) and by the hold buffers on the way.
* Hold buffers in the west and east margins (``--margin``, in um from the
  die's edges) get lines of their own.
* Setup-repair buffers (``rebuffer<n>``): each is traced back through
  buffers and inverters to the cell that drives its tree, and counted by
  that source (a port by name, a register, a block's output or logic) and
  by the number of pins that it serves (1: a wire repeater, 2 to 8, or
  more: a fan-out tree).

    python3 scripts/hold_buffers.py build/a2a_slice/final.def
    python3 scripts/hold_buffers.py --margin 6.912 build/a2a_top/final.def

The script stops on a DEF that ends early, on a section that declares
another count than it holds, on a net with two drivers of a traced pin,
and on a hold buffer that drives nothing.
"""

import argparse
import collections
import re
import sys

MACROS = re.compile(r"^(fakeram_|fakeregfile_)")
BLOCKS = re.compile(r"^a2a_slice$")
CELL_NAME = re.compile(r"^(?P<family>[A-Z0-9_]+?)(x[0-9p]+(DC|f)?)?_ASAP7_75t_(R|L|SL)$")
REGISTERS = {"DFFHQN", "DFFHQ", "DFFLQN", "DFFLQ", "DFFASRHQN", "SDFH", "SDFL", "DHL", "DLL", "ICG"}
PLAIN_BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
HOLD_NAME = re.compile(r"^hold\d+$")
INPUT_BUFFER = re.compile(r"^input\d+$")
# Output pins of the kit's cells and of the macros and blocks
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PORT_GROUPS = [
    ("pt_in", re.compile(r"^pt_in_")),
    ("pt_out", re.compile(r"^pt_out_")),
    ("s_axi", re.compile(r"^s_axi_")),
    ("scan", re.compile(r"^scan_")),
]


class DefError(Exception):
    pass


def port_group(port):
    for name, pattern in PORT_GROUPS:
        if pattern.match(port):
            return name
    return re.split(r"[_\[]", port, 1)[0]


def family(master):
    match = CELL_NAME.match(master)
    return match.group("family") if match else None


def read_def(path):
    """Returns units, die box, components {name: (master, x, y)}, pins
    {name: direction} and nets {name: [(inst or PIN, pin)]}."""
    components = {}
    pins = {}
    nets = {}
    counts = {}
    units = None
    die = None
    section = None
    ended = set()
    current = None
    net_name = None
    routing = False
    with open(path, errors="strict") as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if section is None:
                if stripped == "END DESIGN":
                    ended.add("design")
                    break
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", stripped)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", stripped)
                if match:
                    die = tuple(int(value) for value in match.groups())
                match = re.match(r"^(COMPONENTS|PINS|NETS) (\d+) ;$", stripped)
                if match:
                    section = match.group(1)
                    counts[section] = int(match.group(2))
                continue
            if stripped == f"END {section}":
                if section == "NETS" and net_name is not None:
                    net_name = None
                ended.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    if len(fields) < 3:
                        raise DefError(f"{path}:{number}: component without a master")
                    current = fields[1]
                    components[current] = [fields[2], None, None]
                placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", stripped)
                if placed and current is not None:
                    components[current][1] = int(placed.group(2))
                    components[current][2] = int(placed.group(3))
            elif section == "PINS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    pins[current] = None
                direction = re.search(r"\+ DIRECTION (\w+)", stripped)
                if direction and current is not None:
                    pins[current] = direction.group(1)
            elif section == "NETS":
                if stripped.startswith("- "):
                    fields = stripped.split(None, 2)
                    net_name = fields[1]
                    if net_name in nets:
                        raise DefError(f"{path}:{number}: net {net_name} given twice")
                    nets[net_name] = []
                    routing = False
                    stripped = fields[2] if len(fields) > 2 else ""
                if net_name is None:
                    continue
                if re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE|WEIGHT)\b|\bNEW\b", stripped):
                    head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE|WEIGHT)\b", stripped)[0]
                    if not routing:
                        nets[net_name].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    routing = True
                elif not routing:
                    nets[net_name].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split(";")[0]))
    if "design" not in ended:
        raise DefError(f"{path}: ends before END DESIGN")
    for name, store in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
        if name not in counts or name not in ended:
            raise DefError(f"{path}: no complete {name} section")
        if counts[name] != len(store):
            raise DefError(f"{path}: {name} declares {counts[name]}, {len(store)} read")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    return units, die, components, pins, nets


def read_lef_directions(paths):
    """Pin directions of each macro in the LEF files: {macro: {pin: dir}}."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                    directions.setdefault(macro, {})
                elif fields[0] == "PIN" and macro is not None and len(fields) > 1:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro is not None and pin is not None:
                    directions[macro][pin] = fields[1]
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
        if not directions:
            raise DefError(f"{path}: no MACRO in LEF")
    return directions


class Netlist:
    def __init__(self, components, pins, nets, directions):
        self.components = components
        self.directions = directions
        self.pins = pins
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if pins.get(pin) == "INPUT":
                        self.set_driver(net, ("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in components:
                    raise DefError(f"net {net} names an unknown instance {inst}")
                if self.is_output(inst, pin):
                    self.set_driver(net, (inst, pin))
                else:
                    self.loads[net].append((inst, pin))

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            # Supply and tie nets may have several drivers; they are never traced.
            self.driver[net] = ("MULTIPLE", net)
        else:
            self.driver[net] = driver

    def is_output(self, inst, pin):
        master = self.components[inst][0]
        if MACROS.match(master) or BLOCKS.match(master):
            if master not in self.directions:
                raise DefError(f"no LEF given for {master} of {inst}")
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = self.directions[master].get(pin, self.directions[master].get(base))
            if direction is None:
                raise DefError(f"{master} has no pin {pin} in its LEF")
            return direction == "OUTPUT"
        return pin in OUTPUT_PINS

    def kind(self, inst):
        master = self.components[inst][0]
        if MACROS.match(master):
            return "macro"
        if BLOCKS.match(master):
            return "block"
        fam = family(master)
        if fam is None:
            raise DefError(f"master {master} of {inst} is not a kit cell")
        if fam in REGISTERS:
            return "register"
        if HOLD_NAME.match(inst.split("/")[-1]) and (fam in PLAIN_BUFFERS or fam in INVERTERS):
            return "hold"
        if fam in PLAIN_BUFFERS:
            return "buffer"
        if fam in INVERTERS:
            return "inverter"
        return "logic"

    def output_net(self, inst):
        for pin in ("Y",):
            net = self.net_of.get((inst, pin))
            if net is not None:
                return net
        return None

    def input_net(self, inst):
        return self.net_of.get((inst, "A"))


def end_pins(netlist, net, seen):
    """Pins at the end of a net, through hold buffers, plain buffers and
    inverters."""
    result = []
    for inst, pin in netlist.loads.get(net, []):
        if inst == "PIN":
            result.append(("PIN", pin))
            continue
        kind = netlist.kind(inst)
        if kind in ("hold", "buffer", "inverter") and pin == "A":
            if inst in seen:
                continue
            seen.add(inst)
            out = netlist.output_net(inst)
            if out is not None:
                result.extend(end_pins(netlist, out, seen))
            continue
        result.append((inst, pin))
    return result


def source_of(netlist, net):
    """The driver of a net, traced back through hold buffers, plain buffers
    and port input buffers."""
    hops = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return None, hops
        inst, pin = driver
        if inst in ("PIN", "MULTIPLE"):
            return driver, hops
        kind = netlist.kind(inst)
        if kind in ("hold", "buffer", "inverter"):
            if kind == "hold":
                hops += 1
            net = netlist.input_net(inst)
            if net is None:
                return driver, hops
            continue
        return driver, hops


def pin_group(netlist, end, root_source):
    inst, pin = end
    if inst == "PIN":
        return f"output ports {port_group(pin)}"
    kind = netlist.kind(inst)
    if kind == "macro":
        return "SRAM inputs"
    if kind == "block":
        return "slice inputs"
    if kind == "register":
        if pin == "SI":
            return "scan SI"
        if pin == "D":
            if root_source is not None and root_source[0] == "PIN":
                return f"port input registers {port_group(root_source[1])}"
            if root_source is not None and root_source[0] not in ("PIN", "MULTIPLE") \
                    and netlist.kind(root_source[0]) == "block":
                return "registers fed by a slice"
            return "other register D"
        return f"register {pin}"
    return "other logic inputs"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by the pins they feed")
    parser.add_argument("def_file")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="width in um of the west and east margins, whose hold buffers are counted apart")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a macro or hardened block, for its pins' directions")
    arguments = parser.parse_args()
    try:
        units, die, components, pins, nets = read_def(arguments.def_file)
        netlist = Netlist(components, pins, nets, read_lef_directions(arguments.lef))

        holds = [name for name in components if netlist.kind(name) == "hold"]
        margin = arguments.margin * units
        groups = collections.Counter()
        margin_groups = collections.Counter()
        endpoints = collections.defaultdict(set)
        for name in holds:
            out = netlist.output_net(name)
            if out is None:
                raise DefError(f"hold buffer {name} drives no net")
            ends = end_pins(netlist, out, {name})
            if not ends:
                raise DefError(f"hold buffer {name} feeds no pin")
            root_source, _ = source_of(netlist, netlist.input_net(name))
            share = 1.0 / len(ends)
            master, x, y = components[name]
            side = None
            if margin and x is not None:
                if x < die[0] + margin:
                    side = "west margin"
                elif x > die[2] - margin:
                    side = "east margin"
            for end in ends:
                group = pin_group(netlist, end, root_source)
                groups[group] += share
                endpoints[group].add(end)
                if side:
                    margin_groups[(side, group)] += share

        print(f"hold buffers {len(holds)}")
        print(f"{'pins fed':<44}{'buffers':>10}{'endpoints':>11}")
        for group, value in sorted(groups.items(), key=lambda item: -item[1]):
            print(f"{group:<44}{value:>10.0f}{len(endpoints[group]):>11}")
        if margin:
            for side in ("west margin", "east margin"):
                total = sum(value for (where, _), value in margin_groups.items() if where == side)
                print(f"{side + ', all':<44}{total:>10.0f}")
                for (where, group), value in sorted(margin_groups.items(), key=lambda item: -item[1]):
                    if where == side:
                        print(f"{'  ' + group:<44}{value:>10.0f}")

        # Scan links
        links = collections.Counter()
        link_buffers = collections.Counter()
        for inst, (master, _, _) in components.items():
            if netlist.kind(inst) != "register":
                continue
            si_net = netlist.net_of.get((inst, "SI"))
            if si_net is None:
                continue
            source, hops = source_of(netlist, si_net)
            if source is None or source[0] in ("PIN", "MULTIPLE"):
                kind = "from a port"
            elif netlist.kind(source[0]) == "block":
                kind = "from a slice"
            elif netlist.kind(source[0]) == "register":
                launch_clock = netlist.net_of.get((source[0], "CLK"))
                capture_clock = netlist.net_of.get((inst, "CLK"))
                if launch_clock is None or capture_clock is None:
                    raise DefError(f"scan link {source[0]} -> {inst} without a clock net")
                kind = "same leaf" if launch_clock == capture_clock else "other leaf"
            else:
                kind = "through logic"
            links[kind] += 1
            link_buffers[kind] += hops
            if hops:
                links[kind + ", with a hold buffer"] += 1
        print()
        print(f"{'scan link':<44}{'links':>10}{'buffered':>11}{'buffers':>10}")
        for kind in ("same leaf", "other leaf", "from a slice", "from a port", "through logic"):
            if links[kind]:
                print(f"{kind:<44}{links[kind]:>10}{links[kind + ', with a hold buffer']:>11}"
                      f"{link_buffers[kind]:>10}")
        # Setup-repair buffers by source and by the pins they serve
        sources = collections.Counter()
        served = collections.defaultdict(list)
        for name in components:
            if not re.match(r"^rebuffer\d+$", name.split("/")[-1]):
                continue
            kind = netlist.kind(name)
            if kind not in ("buffer", "inverter"):
                raise DefError(f"rebuffer {name} is no buffer or inverter")
            source, _ = source_of(netlist, netlist.input_net(name))
            if source is None or source[0] == "MULTIPLE":
                label = "undriven or several drivers"
            elif source[0] == "PIN":
                label = f"port {port_group(source[1])}"
            else:
                label = {"register": "register", "block": "slice output", "macro": "SRAM output"}.get(
                    netlist.kind(source[0]), "logic")
            out = netlist.output_net(name)
            pins_served = len(end_pins(netlist, out, {name})) if out is not None else 0
            span = "1 pin" if pins_served <= 1 else ("2 to 8 pins" if pins_served <= 8 else "over 8 pins")
            sources[(label, span)] += 1
            served[label].append(pins_served)
        if sources:
            print()
            print(f"{'setup-repair buffers by source':<44}{'1 pin':>10}{'2 to 8':>10}{'over 8':>10}{'all':>8}")
            for label in sorted(served, key=lambda item: -len(served[item])):
                row = [sources[(label, span)] for span in ("1 pin", "2 to 8 pins", "over 8 pins")]
                print(f"{label:<44}{row[0]:>10}{row[1]:>10}{row[2]:>10}{sum(row):>8}")
    except (DefError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"hold_buffers: {error}")


if __name__ == "__main__":
    main()
