#!/usr/bin/env python3
# ============================================================================
# compare_timing.py : flow timing reports against sign-off's, by endpoint
# ============================================================================
"""Matches the worst endpoints of one or more flow timing reports with those
of a sign-off slack run, and prints their slacks side by side. The flow's
reports are OpenSTA report_checks output in ps (full or -format end); the
sign-off folder is one mode and corner of its timing output, whose sta.tsv
gives every endpoint's slack in ns and whose setup.rpt and hold.rpt hold its
worst paths in full.

    python3 scripts/compare_timing.py --check setup \\
        --signoff SIGNOFF_OUT/timing/func/SS \\
        --flow before=build/a2a_top/reports/final_endpoints.rpt \\
        --flow after=OTHER/final_endpoints.rpt [--count 20]

With --stages ENDPOINT, the path to that endpoint is also compared pin by
pin, from a flow report in full format and sign-off's full report. Every
line of a report must be understood, or the script stops with an error.
"""

import argparse
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
EDGE = r"(?:[\^v]|r|f)"

# Report lines without a path point
HEADER_PATTERNS = [
    r"Startpoint: .*",
    r"Endpoint: .*",
    r"\(.*(?:clocked by|constrained by|flip-flop|latch|gating).*\)",
    r"Path Group: .+",
    r"Path Type: (?:max|min)",
    r"Corner: \S+",
    r"(?:Fanout|Cap|Slew|Delay|Time|Description|\s)+",
    r"-{10,}",
    r"No paths found\.",
]

# Descriptions of path lines that are not pins
KNOWN_STEPS = [
    r"clock \S+ \((?:rise|fall) edge\)",
    r"clock source latency",
    r"clock network delay \((?:propagated|ideal)\)",
    r"input external delay",
    r"output external delay",
    r"data arrival time",
    r"data required time",
    r"clock uncertainty",
    r"clock reconvergence pessimism",
    r"library (?:setup|hold|recovery|removal) time",
    r"clock gating (?:setup|hold) time",
    r"max_delay",
    r"min_delay",
    r"slack \((?:MET|VIOLATED)\)",
]

END_GROUP = re.compile(r"(max|min)_delay/(setup|hold) group (.+)$")
END_ROW = re.compile(rf"(\S+)(?: \((\S+)\))?\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((?:MET|VIOLATED)\)$")
END_HEADER = re.compile(r"\s*(?:Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack)\s*$")
PIN_STEP = re.compile(rf"((?:\s*{NUMBER})*)\s*(?:({EDGE})\s+)?(\S+) \((\S+)\)$")
OTHER_STEP = re.compile(rf"((?:\s*{NUMBER})*)\s*(?:({EDGE})\s+)?(.+?)\s*$")


class ReportError(Exception):
    pass


def check_side(check):
    return "max" if check == "setup" else "min"


def parse_end_format(lines, path, check):
    """Endpoint slacks of a report_checks -format end report."""
    slacks = {}
    side = None
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if not text.strip() or re.fullmatch(r"-{10,}", text.strip()) or END_HEADER.match(text):
            continue
        group = END_GROUP.match(text.strip())
        if group:
            side = group.group(1)
            continue
        row = END_ROW.match(text.strip())
        if row and side:
            if side == check_side(check):
                endpoint = row.group(1)
                slack = float(row.group(5))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
            continue
        raise ReportError(f"{path}:{number}: unparsed line: {text!r}")
    return slacks


def parse_full_format(lines, path, check, scale):
    """Paths of a full report_checks report: endpoint, slack and the arrival
    at each pin of the data path, in ps."""
    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        stripped = text.strip()
        if not stripped:
            continue
        if stripped.startswith("Startpoint: "):
            current = {"startpoint": stripped.split()[1], "endpoint": None, "side": None,
                       "slack": None, "points": [], "required": False}
            paths.append(current)
            continue
        if stripped.startswith("Endpoint: ") and current is not None:
            current["endpoint"] = stripped.split()[1]
            continue
        if stripped.startswith("Path Type: ") and current is not None:
            current["side"] = stripped.split()[2]
            continue
        if any(re.fullmatch(pattern, stripped) for pattern in HEADER_PATTERNS):
            continue
        if current is None:
            raise ReportError(f"{path}:{number}: path line before any Startpoint: {text!r}")
        other = OTHER_STEP.fullmatch(stripped)
        if other and any(re.fullmatch(step, other.group(3)) for step in KNOWN_STEPS):
            description = other.group(3)
            values = [float(value) for value in other.group(1).split()]
            if description == "data arrival time":
                current["required"] = True
            if description.startswith("slack"):
                if len(values) != 1:
                    raise ReportError(f"{path}:{number}: slack line without one value: {text!r}")
                current["slack"] = values[0] * scale
            continue
        pin = PIN_STEP.fullmatch(stripped)
        if pin:
            values = [float(value) for value in pin.group(1).split()]
            if not values:
                raise ReportError(f"{path}:{number}: pin line without times: {text!r}")
            if not current["required"]:
                current["points"].append((pin.group(3), pin.group(4), values[-1] * scale))
            continue
        raise ReportError(f"{path}:{number}: unparsed line: {text!r}")
    wanted = check_side(check)
    for entry in paths:
        if entry["endpoint"] is None or entry["slack"] is None or not entry["points"]:
            raise ReportError(f"{path}: path from {entry['startpoint']} has no endpoint, data path or slack")
        # The header names a register's instance; the data path ends on its pin.
        entry["endpoint"] = entry["points"][-1][0]
    return [entry for entry in paths if entry["side"] == wanted]


def read_report(path, check, scale):
    with open(path) as handle:
        lines = handle.readlines()
    if any(END_GROUP.match(line.strip()) for line in lines):
        return parse_end_format(lines, path, check), []
    paths = parse_full_format(lines, path, check, scale)
    slacks = {}
    for entry in paths:
        endpoint = entry["endpoint"]
        slacks[endpoint] = min(entry["slack"], slacks.get(endpoint, entry["slack"]))
    return slacks, paths


def read_signoff(folder, check):
    """Every endpoint's slack from sign-off's sta.tsv, in ps."""
    table = os.path.join(folder, "sta.tsv")
    roles = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}[check]
    slacks = {}
    ended = False
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ReportError(f"{table}:{number}: slack line with {len(fields)} fields")
            side, role, _, value, endpoint = fields[1:6]
            if side == check_side(check) and role in roles:
                slacks[endpoint] = float(value) * 1000.0
    if not ended:
        raise ReportError(f"{table}: no end line, so the sign-off run did not finish")
    if not slacks:
        raise ReportError(f"{table}: no {check} slacks")
    return slacks


def worst(slacks, count):
    return sorted(slacks, key=slacks.get)[:count]


def print_table(check, labels, flows, signoff, count):
    endpoints = set(worst(signoff, count))
    for label in labels:
        endpoints.update(worst(flows[label], count))
    rows = sorted(endpoints, key=lambda name: signoff.get(name, float("inf")))
    width = max(len(name) for name in rows)
    heading = f"{'Endpoint':<{width}}" + "".join(f" {label:>9}" for label in labels)
    heading += f" {'sign-off':>9} {'gap':>7}"
    print(f"{check}: worst {count} endpoints of each report, slack in ps")
    print(heading)
    print("-" * len(heading))
    gaps = []
    for name in rows:
        line = f"{name:<{width}}"
        for label in labels:
            value = flows[label].get(name)
            line += f" {value:9.1f}" if value is not None else f" {'-':>9}"
        last = flows[labels[-1]].get(name)
        value = signoff.get(name)
        line += f" {value:9.1f}" if value is not None else f" {'-':>9}"
        if last is not None and value is not None:
            gaps.append(last - value)
            line += f" {last - value:7.1f}"
        else:
            line += f" {'-':>7}"
        print(line)
    print("-" * len(heading))
    for label in labels:
        print(f"worst {label:>9}: {min(flows[label].values()):8.1f}")
    print(f"worst {'sign-off':>9}: {min(signoff.values()):8.1f}")
    if gaps:
        print(f"gap of {labels[-1]} to sign-off on matched endpoints: "
              f"{min(gaps):.1f} to {max(gaps):.1f} ps, largest size {max(abs(gap) for gap in gaps):.1f} ps")
    missing = [name for name in rows if any(name not in flows[label] for label in labels) or name not in signoff]
    if missing:
        print(f"{len(missing)} endpoints lie beyond some report's depth (shown as -)")
    return gaps


def print_stages(endpoint, flow_paths, signoff_paths):
    flow = next((entry for entry in flow_paths if entry["endpoint"] == endpoint), None)
    signoff = next((entry for entry in signoff_paths if entry["endpoint"] == endpoint), None)
    if flow is None or signoff is None:
        raise ReportError(f"no full path to {endpoint} in {'the flow' if flow is None else 'sign-off'}'s report")
    times = {name: time for name, _, time in signoff["points"]}
    print(f"\nStages to {endpoint}, arrival in ps")
    print(f"{'Pin':<60} {'Cell':<24} {'flow':>8} {'sign-off':>8} {'gap':>7}")
    for name, cell, time in flow["points"]:
        other = times.get(name)
        if other is None:
            print(f"{name:<60} {cell:<24} {time:8.1f} {'-':>8} {'-':>7}")
        else:
            print(f"{name:<60} {cell:<24} {time:8.1f} {other:8.1f} {time - other:7.1f}")
    print(f"{'slack':<85} {flow['slack']:8.1f} {signoff['slack']:8.1f} {flow['slack'] - signoff['slack']:7.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of one mode and corner")
    parser.add_argument("--flow", action="append", required=True, help="LABEL=REPORT, in ps")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--stages", action="append", default=[], help="endpoint to compare pin by pin")
    parser.add_argument("--stages-report", help="flow report in full format for --stages")
    arguments = parser.parse_args()

    try:
        labels = []
        flows = {}
        for item in arguments.flow:
            label, _, path = item.partition("=")
            if not path:
                raise ReportError(f"--flow {item}: expected LABEL=REPORT")
            flows[label], _ = read_report(path, arguments.check, 1.0)
            if not flows[label]:
                raise ReportError(f"{path}: no {arguments.check} endpoints")
            labels.append(label)
        signoff = read_signoff(arguments.signoff, arguments.check)
        print_table(arguments.check, labels, flows, signoff, arguments.count)

        if arguments.stages:
            if not arguments.stages_report:
                raise ReportError("--stages needs --stages-report")
            _, flow_paths = read_report(arguments.stages_report, arguments.check, 1.0)
            signoff_report = os.path.join(arguments.signoff, f"{arguments.check}.rpt")
            _, signoff_paths = read_report(signoff_report, arguments.check, 1000.0)
            for endpoint in arguments.stages:
                print_stages(endpoint, flow_paths, signoff_paths)
    except (OSError, ReportError) as error:
        sys.exit(f"compare_timing: {error}")


if __name__ == "__main__":
    main()
