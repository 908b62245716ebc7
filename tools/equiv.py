#!/usr/bin/env python3
# ============================================================================
# equiv.py : netlist copy and eqcheck job of one level
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def read_sources(design):
    return json.loads(Path(design).read_text())["files"]


def command_sources(arguments):
    print(" ".join(read_sources(arguments.design)))


# ============================================================================
# Netlist copy
# ============================================================================

def command_netlist(arguments):
    text = Path(arguments.netlist).read_text()
    removed = set(arguments.remove_port)

    # Ports
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if header is None or header.group(1) != arguments.top:
        sys.exit(f"equiv: no module {arguments.top} at the head of {arguments.netlist}")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = removed - set(ports)
    if missing:
        sys.exit(f"equiv: {arguments.netlist} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(port for port in ports if port not in removed)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    # A removed output stays as a wire, because the chain's last buffer
    # still drives it.
    for port in removed:
        pattern = rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;"
        text, count = re.subn(pattern, rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: {port} is not declared once as an output")

    # Fill and tap cells have no pins and no function.
    text, dropped = re.subn(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)

    Path(arguments.output).write_text(text)
    print(f"equiv: {arguments.output}: ports removed {len(removed)}, empty cells dropped {dropped}")


# ============================================================================
# Job file
# ============================================================================

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def command_job(arguments):
    constants = ", ".join(f"{name}: 0" for name in arguments.hold_low)
    lines = [
        f"input_paths:",
        f"  - {quoted([arguments.reference, arguments.reference + '.boxes'])}",
        f"  - {quoted([arguments.candidate, arguments.reference + '.boxes'])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.liberty)}",
        f"mode: replace",
        f"golden_x: free",
        f"coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        f"report_json: '{arguments.report}'",
        f"log_file: '{arguments.log}'",
    ]

    # With two clocks the pulse guard is off, so glitches and crossings
    # between clk and axi_clk are left to the timing and crossing checks.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if arguments.hints:
        lines.append(f"hints: {quoted(arguments.hints)}")

    Path(arguments.output).write_text("\n".join(lines) + "\n")


# ============================================================================
# Command line
# ============================================================================

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

sources = commands.add_parser("sources")
sources.add_argument("--design", required=True)
sources.set_defaults(run=command_sources)

netlist = commands.add_parser("netlist")
netlist.add_argument("--top", required=True)
netlist.add_argument("--netlist", required=True)
netlist.add_argument("--output", required=True)
netlist.add_argument("--remove-port", nargs="*", default=[])
netlist.set_defaults(run=command_netlist)

job = commands.add_parser("job")
job.add_argument("--top", required=True)
job.add_argument("--reference", required=True)
job.add_argument("--candidate", required=True)
job.add_argument("--liberty", nargs="+", required=True)
job.add_argument("--clock", nargs="+", required=True)
job.add_argument("--hold-low", nargs="*", default=[])
job.add_argument("--hints", nargs="*", default=[])
job.add_argument("--budget", type=int, default=3600)
job.add_argument("--threads", type=int, default=4)
job.add_argument("--report", required=True)
job.add_argument("--log", required=True)
job.add_argument("--output", required=True)
job.set_defaults(run=command_job)

arguments = parser.parse_args()
arguments.run(arguments)
