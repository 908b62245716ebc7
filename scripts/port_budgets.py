#!/usr/bin/env python3
# ============================================================================
# port_budgets.py : port budget SDC of a level, and its check
# ============================================================================

import argparse
import re
import sys
import tkinter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOC_ROOT = ROOT
PACKAGE = ROOT / "rtl" / "a2a_pkg.sv"
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
LEVELS = ("a2a_slice", "a2a_top")
MODES = ("func", "shift")

# Tables that state the budgets
SPECIFICATION = ("doc/specification.rst", "10.2", "GOETHITE-A2A specification, section 10.2")
INTEGRATION = ("doc/integration.rst", "4.1", "GOETHITE-A2A integration notes, section 4.1")
LAYOUT_FLOW = ("flow/README.rst", "4.2", "GOETHITE-A2A layout flow, section 4.2")


class BudgetError(Exception):
    pass


# ============================================================================
# Ports from the RTL
# ============================================================================

def evaluate(expression, values):
    if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
        raise BudgetError(f"cannot evaluate the width {expression!r}")
    expression = expression.replace("/", "//")
    try:
        return int(eval(expression, {"__builtins__": {}}, dict(values)))
    except Exception as error:
        raise BudgetError(f"cannot evaluate the width {expression!r}: {error}")


def package_parameters():
    values = {}
    for name, expression in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^;]+);", PACKAGE.read_text()):
        values[name] = evaluate(expression, values)
    return values


def level_ports(level):
    """Port name to (direction, bit names), in the order of the module header."""
    text = (ROOT / "rtl" / f"{level}.sv").read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(rf"\bmodule\s+{level}\b[^(]*\((.*?)\);", text, re.S)
    if not header:
        raise BudgetError(f"no module header of {level}")
    values = package_parameters()
    ports = {}
    declaration = r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(declaration, header.group(1)):
        if msb:
            high, low = evaluate(msb, values), evaluate(lsb, values)
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        ports[name] = ("in" if direction == "input" else "out", bits)
    if not ports:
        raise BudgetError(f"no ports found in the header of {level}")
    return ports


def sdc_pattern(pattern):
    """An SDC name pattern as a regular expression: brackets are literal."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


# ============================================================================
# Constraints read in a recording interpreter
# ============================================================================

class Recorder:
    """Reads an SDC with the port queries answered from the RTL and every
    boundary command recorded."""

    def __init__(self, level):
        self.level = level
        self.ports = level_ports(level)
        self.bit_port = {bit: name for name, (_, bits) in self.ports.items() for bit in bits}
        self.clocks = {}
        self.uncertainty = {}
        self.between = {}
        self.case = {}
        self.drivers = []
        self.loads = []
        self.delays = []
        self.exceptions = []
        self.tcl = tkinter.Tcl()
        self.tcl.eval("rename source tcl_source")
        self.tcl.eval('proc unknown {args} {error "command not read for budgets: [lindex $args 0]"}')
        for name in ("get_ports", "all_inputs", "all_outputs", "get_clocks", "all_clocks", "get_lib_cells",
                     "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell",
                     "set_load", "set_timing_derate", "set_input_delay", "set_output_delay",
                     "set_max_delay", "set_false_path", "source"):
            self.tcl.createcommand(name, self.kept_failure(getattr(self, "command_" + name)))
        self.failure = None

    # The interpreter drops the text of an error raised in a command.
    def kept_failure(self, command):
        def call(*args):
            try:
                return command(*args)
            except Exception as error:
                self.failure = str(error) or type(error).__name__
                raise
        return call

    def read(self, path):
        try:
            self.tcl.eval(f"tcl_source {{{path}}}")
        except tkinter.TclError as error:
            raise BudgetError(f"{path}: {self.failure or error}")
        return self

    # Options of an SDC command: flags with a value, bare flags, positionals
    def options(self, args, valued=(), bare=()):
        found, positional = {}, []
        args = list(args)
        while args:
            word = args.pop(0)
            if word in valued:
                found[word] = args.pop(0)
            elif word in bare:
                found[word] = True
            elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                raise BudgetError(f"option {word} not read for budgets")
            else:
                positional.append(word)
        return found, positional

    def objects(self, words):
        """Names in arguments, with lists of query results flattened."""
        found = []
        for word in words:
            for item in self.tcl.splitlist(word):
                inner = self.tcl.splitlist(item)
                if item in self.bit_port or item in self.clocks or len(inner) != 1 or inner[0] == item:
                    found += [item] if len(inner) == 1 else self.objects([item])
                else:
                    found += self.objects([item])
        return found

    # Queries
    def command_get_ports(self, *args):
        found, patterns = self.options(args, valued=("-filter",), bare=("-quiet",))
        direction = None
        if "-filter" in found:
            match = re.fullmatch(r"\s*direction\s*==\s*(input|output)\s*", found["-filter"])
            if not match:
                raise BudgetError(f"filter {found['-filter']!r} not read for budgets")
            direction = "in" if match.group(1) == "input" else "out"
        bits = []
        for pattern in self.objects(patterns):
            regex = sdc_pattern(pattern)
            hits = [bit for name, (port_direction, port_bits) in self.ports.items()
                    if direction in (None, port_direction)
                    for bit in port_bits if regex.match(bit) or regex.match(name)]
            if not hits and "-quiet" not in found:
                raise BudgetError(f"get_ports {pattern} matches no port of {self.level}")
            bits += [bit for bit in hits if bit not in bits]
        return tuple(bits)

    def clock_bits(self):
        return {bit for clock in self.clocks.values() for bit in clock["ports"]}

    def command_all_inputs(self, *args):
        found, _ = self.options(args, bare=("-no_clocks",))
        skip = self.clock_bits() if "-no_clocks" in found else set()
        return tuple(bit for direction, bits in self.ports.values() if direction == "in"
                     for bit in bits if bit not in skip)

    def command_all_outputs(self, *args):
        return tuple(bit for direction, bits in self.ports.values() if direction == "out" for bit in bits)

    def command_get_clocks(self, *args):
        names = []
        for pattern in self.objects(args):
            hits = [name for name in self.clocks if sdc_pattern(pattern).match(name)]
            if not hits:
                raise BudgetError(f"get_clocks {pattern} matches no clock")
            names += hits
        return tuple(names)

    def command_all_clocks(self, *args):
        return tuple(self.clocks)

    def command_get_lib_cells(self, *args):
        return ()

    def command_source(self, path):
        if path != SIGNOFF_HELPER:
            raise BudgetError(f"source {path} not read for budgets")
        # The reference at the mean arrival follows the layout, so a budget
        # names only the clock, as the helper does before the tree.
        self.tcl.eval("proc at_mean_arrival {clock} {list -clock $clock}")
        return ""

    # Clocks and mode
    def command_create_clock(self, *args):
        found, positional = self.options(args, valued=("-name", "-period", "-waveform"))
        ports = self.objects(positional)
        name = found.get("-name") or ports[0]
        self.clocks[name] = {"period": float(found["-period"]), "waveform": found.get("-waveform"),
                             "ports": ports}
        return ""

    def command_set_clock_uncertainty(self, *args):
        found, positional = self.options(args, valued=("-from", "-to"), bare=("-setup", "-hold"))
        checks = [check[1:] for check in ("-setup", "-hold")
                  if check in found or not ({"-setup", "-hold"} & set(found))]
        if "-from" in found or "-to" in found:
            if not ("-from" in found and "-to" in found) or len(positional) != 1:
                raise BudgetError("set_clock_uncertainty between clocks needs -from, -to and one value")
            for launch in self.objects([found["-from"]]):
                for capture in self.objects([found["-to"]]):
                    for check in checks:
                        self.between[(launch, capture, check)] = float(positional[0])
            return ""
        value, clocks = float(positional[0]), self.objects(positional[1:])
        for clock in clocks:
            for check in checks:
                self.uncertainty[(clock, check)] = value
        return ""

    def command_set_case_analysis(self, value, objects):
        for bit in self.objects([objects]):
            self.case[bit] = value
        return ""

    # Drivers and loads
    def command_set_driving_cell(self, *args):
        found, positional = self.options(args, valued=("-lib_cell", "-pin"))
        self.drivers.append((found["-lib_cell"], found.get("-pin"), self.objects(positional)))
        return ""

    def command_set_load(self, *args):
        _, positional = self.options(args)
        self.loads.append((float(positional[0]), self.objects(positional[1:])))
        return ""

    def command_set_timing_derate(self, *args):
        return ""

    # Delays and exceptions
    def delay(self, direction, args):
        found, positional = self.options(args, valued=("-clock", "-reference_pin"),
                                         bare=("-max", "-min", "-add_delay"))
        value, bits = float(positional[0]), self.objects(positional[1:])
        bounds = [bound for bound in ("max", "min") if "-" + bound in found] or ["max", "min"]
        for bound in bounds:
            self.delays.append({"direction": direction, "clock": found.get("-clock"), "bound": bound,
                                "value": value, "bits": bits})
        return ""

    def command_set_input_delay(self, *args):
        return self.delay("in", args)

    def command_set_output_delay(self, *args):
        return self.delay("out", args)

    def command_set_max_delay(self, *args):
        found, positional = self.options(args, valued=("-from", "-to"), bare=("-ignore_clock_latency",))
        self.exceptions.append(("set_max_delay", float(positional[0]), found))
        return ""

    def command_set_false_path(self, *args):
        found, _ = self.options(args, valued=("-from", "-to"), bare=("-hold", "-setup"))
        self.exceptions.append(("set_false_path", None, found))
        return ""

    # Bits of each budget, last one wins as in a timer
    def budgets(self):
        table = {}
        for delay in self.delays:
            for bit in delay["bits"]:
                table[(delay["direction"], bit, delay["bound"])] = (delay["clock"], delay["value"])
        return table


# ============================================================================
# Budget SDC
# ============================================================================

def number(value):
    return f"{value:g}"


def port_list(recorder, bits):
    """Bits as SDC names, whole buses as NAME[*]."""
    wanted = set(bits)
    names = []
    for name, (_, port_bits) in recorder.ports.items():
        present = [bit for bit in port_bits if bit in wanted]
        if not present:
            continue
        if len(present) == len(port_bits) and port_bits != [name]:
            names.append(f"{name}[*]")
        else:
            names += present
    # Long lists are wrapped with continuations
    lines, line = [], ""
    for name in names:
        if line and len(line) + len(name) > 90:
            lines.append(line)
            line = ""
        line = f"{line} {name}" if line else name
    lines.append(line)
    return "[get_ports {" + " \\\n    ".join(lines) + "}]"


def write_budgets(level, mode, out):
    source = f"constraints/{level}/{mode}.sdc"
    recorder = Recorder(level).read(ROOT / source)
    rule = "# " + "=" * 76
    mode_name = {"func": "functional mode", "shift": "scan shift mode"}[mode]
    lines = [rule, f"# {Path(out).name} : {level} port budgets, {mode_name}", rule, "",
             f"# Written by scripts/port_budgets.py from {source}.",
             "# Units are ps and fF. Every delay counts from the mean clock arrival at",
             f"# the registers of {level}, not from its clock pin.", ""]

    lines += [rule, "# Clocks", rule, ""]
    for name, clock in recorder.clocks.items():
        waveform = f" -waveform {{{clock['waveform']}}}" if clock["waveform"] else ""
        lines.append(f"create_clock -name {name} -period {number(clock['period'])}{waveform} "
                     f"{port_list(recorder, clock['ports'])}")
    for (name, check), value in recorder.uncertainty.items():
        lines.append(f"set_clock_uncertainty -{check} {number(value)} [get_clocks {name}]")
    for (launch, capture, check), value in recorder.between.items():
        lines.append(f"set_clock_uncertainty -from [get_clocks {launch}] -to [get_clocks {capture}] "
                     f"-{check} {number(value)}")
    for bit, value in recorder.case.items():
        lines.append(f"set_case_analysis {value} {port_list(recorder, [bit])}")
    lines.append("")

    lines += [rule, "# Drivers and loads", rule, ""]
    for cell, pin, bits in recorder.drivers:
        pin_option = f" -pin {pin}" if pin else ""
        lines.append(f"set_driving_cell -lib_cell {cell}{pin_option} {port_list(recorder, bits)}")
    for value, bits in recorder.loads:
        lines.append(f"set_load {number(value)} {port_list(recorder, bits)}")
    lines.append("")

    # One line for each budget, ports grouped by clock and value
    budgets = recorder.budgets()
    for direction, title, command in (("in", "Input budgets", "set_input_delay"),
                                      ("out", "Output budgets", "set_output_delay")):
        groups = {}
        for (bit_direction, bit, bound), (clock, value) in budgets.items():
            if bit_direction == direction:
                groups.setdefault((clock, bound, value), []).append(bit)
        lines += [rule, f"# {title}", rule, ""]
        for (clock, bound, value), bits in sorted(groups.items(), key=lambda item: item[0][1] != "max"):
            lines.append(f"{command} -clock {clock} -{bound} {number(value)} {port_list(recorder, bits)}")
        lines.append("")

    if recorder.exceptions:
        lines += [rule, "# Reset inputs", rule, ""]
        for command, value, found in recorder.exceptions:
            parts = [command]
            if value is not None:
                parts.append(number(value))
            parts += [flag for flag in ("-ignore_clock_latency", "-hold", "-setup") if flag in found]
            for flag in ("-from", "-to"):
                if flag in found:
                    parts += [flag, port_list(recorder, recorder.objects([found[flag]]))]
            lines.append(" ".join(parts))
        lines.append("")

    Path(out).write_text("\n".join(lines))


# ============================================================================
# Tables of the documents
# ============================================================================

def section_lines(path, number):
    lines = (DOC_ROOT / path).read_text().splitlines()
    heading = re.compile(rf"{re.escape(number)}\s+\S")
    underline = re.compile(r"([=\-~^])\1{2,}\s*\Z")
    start = None
    for index in range(len(lines) - 1):
        is_heading = underline.match(lines[index + 1]) and lines[index].strip()
        if start is None and is_heading and heading.match(lines[index]):
            start = index + 2
        elif start is not None and is_heading and index >= start:
            return lines[start:index]
    if start is None:
        raise BudgetError(f"{path}: no section {number}")
    return lines[start:]


def simple_table(lines, where):
    """Rows of the first simple table, continuation lines joined."""
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+\s*", line)]
    if len(borders) < 3:
        raise BudgetError(f"{where}: no table")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        return [line[start:end if column < len(spans) - 1 else None].strip()
                for column, (start, end) in enumerate(spans)]

    header = cells(lines[borders[0] + 1])
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = cells(line)
        if not row[0] and rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
        else:
            rows.append(row)
    return header, rows


def picoseconds(text, where):
    match = re.fullmatch(r"([\d,]+(?:\.\d+)?)\s*ps", text.strip())
    if not match:
        raise BudgetError(f"{where}: {text!r} is not a time in ps")
    return float(match.group(1).replace(",", ""))


# ============================================================================
# Check
# ============================================================================

def row_bits(recorder, names, directions, excluded=False):
    """Port bits that a row names, or every other one."""
    patterns = [sdc_pattern(re.sub(r"<\w+>", "*", name)) for name in names]
    found = []
    for name, (direction, bits) in recorder.ports.items():
        if direction not in directions:
            continue
        for bit in bits:
            hit = any(pattern.match(name) or pattern.match(bit) for pattern in patterns)
            if hit != excluded:
                found.append(bit)
    return found


def compare_row(recorder, where, names, directions, outside, inside, clock_name, inside_rule, excluded=False):
    budgets = recorder.budgets()
    clock_bits = recorder.clock_bits()
    misses, claimed = {}, set()
    bits = [bit for bit in row_bits(recorder, names, directions, excluded)
            if bit not in clock_bits and bit not in recorder.case]
    if not bits:
        return [f"{where}: {', '.join(names)} names no timed port"], claimed
    for bit in bits:
        direction = recorder.ports[recorder.bit_port[bit]][0]
        claimed.add((direction, bit))
        entry = budgets.get((direction, bit, "max"))
        if entry is None:
            misses.setdefault("has no budget in the SDC", []).append(bit)
            continue
        clock, value = entry
        if value != outside:
            misses.setdefault(f"outside {number(outside)} ps in the document, "
                              f"{number(value)} ps in the SDC", []).append(bit)
        if clock_name and clock != clock_name:
            misses.setdefault(f"on {clock_name} in the document, on {clock} in the SDC", []).append(bit)
        period = recorder.clocks[clock]["period"]
        uncertainty = recorder.uncertainty.get((clock, "setup"), 0.0)
        expected = period - value - (uncertainty if inside_rule == "after_uncertainty" else 0.0)
        if inside != expected:
            misses.setdefault(f"inside {number(inside)} ps in the document, "
                              f"{number(expected)} ps from the SDC", []).append(bit)

    # One line for each kind of miss, with its first port and the count
    faults = []
    for text, missed in misses.items():
        more = f" and {len(missed) - 1} more" if len(missed) > 1 else ""
        faults.append(f"{where}: {missed[0]}{more} {text}")
    return faults, claimed


def check_environment(recorder, where, names, driver, load):
    """Driving cell of a row's inputs and load of its outputs."""
    faults = []
    drivers = {bit: cell for cell, _, bits in recorder.drivers for bit in bits}
    loads = {bit: value for value, bits in recorder.loads for bit in bits}
    for bit in row_bits(recorder, names, {"in"}):
        if bit not in recorder.case and drivers.get(bit) != driver:
            faults.append(f"{where}: {bit} driven by {driver} in the document, by {drivers.get(bit)} in the SDC")
            break
    for bit in row_bits(recorder, names, {"out"}):
        if loads.get(bit) != load:
            faults.append(f"{where}: {bit} loaded with {number(load)} fF in the document, "
                          f"{loads.get(bit)} fF in the SDC")
            break
    return faults


def check_top_table(recorders, table):
    path, number_, title = table
    header, rows = simple_table(section_lines(path, number_), title)
    columns = [cell.lower() for cell in header]
    if columns[:4] != ["ports", "clock", "outside", "inside"]:
        raise BudgetError(f"{title}: table header {header} not read")
    faults = []
    for row in rows:
        names = re.findall(r"``([^`]+)``", row[0])
        clock_text = row[1].strip("`")
        mode = "shift" if clock_text == "shift" else "func"
        where = f"{title}, {row[0]}"
        row_faults, _ = compare_row(recorders[("a2a_top", mode)], where, names, {"in", "out"},
                                    picoseconds(row[2], where), picoseconds(row[3], where),
                                    None if mode == "shift" else clock_text, "after_uncertainty")
        faults += row_faults
        if "driver" in columns and "load" in columns:
            load = re.fullmatch(r"([\d.]+)\s*fF", row[columns.index("load")])
            if not load:
                raise BudgetError(f"{where}: load {row[columns.index('load')]!r} not read")
            faults += check_environment(recorders[("a2a_top", mode)], where, names,
                                        row[columns.index("driver")].strip("`"), float(load.group(1)))
    return faults, len(rows)


def check_specification(recorders):
    return check_top_table(recorders, SPECIFICATION)


def check_integration(recorders):
    return check_top_table(recorders, INTEGRATION)


def check_layout_flow(recorders):
    path, number_, title = LAYOUT_FLOW
    header, rows = simple_table(section_lines(path, number_), title)
    if [cell.lower() for cell in header[:4]] != ["ports", "dir", "outside max", "inside"]:
        raise BudgetError(f"{title}: table header {header} not read")
    faults = []
    claimed = {mode: set() for mode in MODES}
    for row in rows:
        names = re.findall(r"``([^`]+)``", row[0])
        mode = "shift" if "(shift)" in row[0] else "func"
        directions = {"in": {"in"}, "out": {"out"}, "both": {"in", "out"}}.get(row[1])
        where = f"{title}, {row[0]}"
        if directions is None:
            raise BudgetError(f"{where}: direction {row[1]!r} not read")
        row_faults, row_claimed = compare_row(recorders[("a2a_slice", mode)], where, names, directions,
                                              picoseconds(row[2], where), picoseconds(row[3], where),
                                              None, "of_period", excluded=row[0].startswith("every port but"))
        faults += row_faults
        claimed[mode] |= row_claimed

    # Every budget of the slice stands in the table.
    for mode in MODES:
        recorder = recorders[("a2a_slice", mode)]
        for (direction, bit, bound) in recorder.budgets():
            if bound == "max" and (direction, bit) not in claimed[mode] and bit not in recorder.case:
                faults.append(f"{title}: {bit} ({direction}, {mode}) has a budget that no row gives")
    return faults, len(rows)


def check(sdc_dir):
    recorders = {}
    for level in LEVELS:
        for mode in MODES:
            path = Path(sdc_dir) / f"{level}.{mode}.sdc"
            if not path.is_file():
                raise BudgetError(f"no budget SDC {path}")
            recorders[(level, mode)] = Recorder(level).read(path)
    faults = []
    for table in (check_specification, check_integration, check_layout_flow):
        table_faults, rows = table(recorders)
        faults += table_faults
        print(f"{table.__name__.replace('check_', '')}: {rows} rows, {len(table_faults)} faults")
    return faults


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Port budget SDC of a level, and its check against the documents")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--level", choices=LEVELS, required=True)
    write.add_argument("--mode", choices=MODES, required=True)
    write.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--sdc-dir", required=True)
    checker.add_argument("--doc-root", default=str(ROOT), help="folder that the documents' paths count from")
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            write_budgets(arguments.level, arguments.mode, arguments.out)
            return 0
        global DOC_ROOT
        DOC_ROOT = Path(arguments.doc_root)
        faults = check(arguments.sdc_dir)
    except (BudgetError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    for fault in faults[:60]:
        print(f"FAIL: {fault}")
    if len(faults) > 60:
        print(f"FAIL: {len(faults) - 60} more")
    print("budget check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
