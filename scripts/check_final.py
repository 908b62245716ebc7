#!/usr/bin/env python3
# ============================================================================
# check_final.py : routed layout figures against the open list
# ============================================================================
"""Holds a level's final report, or a flat timing report, to clean routing
and met timing.

A figure that misses passes only while signoff/pending lists it under the
key printed with the miss. A missing report or figure fails.
"""

import argparse
import pathlib
import sys

# figure, rule, pending key (None: never waived)
FINAL_RULES = [
    ("wns_ps",                 lambda value: value >= 0.0, "flow-setup"),
    ("hold_wns_ps",            lambda value: value >= 0.0, "flow-hold"),
    ("drc_markers",            lambda value: value == 0,   "flow-drc"),
    ("antenna_violations",     lambda value: value == 0,   "flow-antenna"),
    ("unrouted_nets",          lambda value: value == 0,   None),
    ("cells_beyond_tap_reach", lambda value: value == 0,   None),
    ("slvt_share_pct",         lambda value: value <= 35.0, None),
]

# Each level's share of the 2% static drop, held in the flow's own
# analysis at the workload (reports/ir.rpt of the ir stage)
IR_SHARE_PCT = {"a2a_slice": 0.3, "a2a_top": 1.7}

FLAT_RULES = [
    ("setup_wns_ps",           lambda value: value >= 0.0, "flat-setup"),
    ("hold_wns_ps",            lambda value: value >= 0.0, "flat-hold"),
    ("port_register_offset_ps", None, "flat-ports"),
    ("macros",                 lambda value: value == 48,  None),
]


def read_report(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            continue
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            continue
    return figures


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    parser.add_argument("--flat", action="store_true", help="a flat timing report")
    parser.add_argument("--ir", action="store_true", help="the ir stage's report")
    arguments = parser.parse_args()

    if not arguments.report.exists():
        print(f"FAIL: {arguments.report} is missing")
        print("0 passed, 1 failed")
        return 1

    figures = read_report(arguments.report)
    pending = read_pending(arguments.pending)
    passed = 0
    failed = 0
    if arguments.ir:
        if arguments.level not in IR_SHARE_PCT:
            print(f"FAIL: no drop share for level {arguments.level}")
            print("0 passed, 1 failed")
            return 1
        share = IR_SHARE_PCT[arguments.level]
        rules = [
            ("power_mw",        lambda value: value > 0.0,    None),
            ("macro_nodes_apart", lambda value: value >= 0,   None),
            ("ir_drop_vdd_pct", lambda value: value <= share, "flow-ir"),
            ("ir_drop_vss_pct", lambda value: value <= share, "flow-ir"),
        ]
    else:
        rules = list(FLAT_RULES if arguments.flat else FINAL_RULES)
    for name, rule, key in rules:
        if name not in figures:
            print(f"FAIL: {name} is not in {arguments.report}")
            failed += 1
            continue
        value = figures[name]
        if rule is None:
            # Offsets are held to the limit that the same report gives.
            if "port_register_limit_ps" not in figures:
                print(f"FAIL: port_register_limit_ps is not in {arguments.report}")
                failed += 1
                continue
            limit = figures["port_register_limit_ps"]
            rule = lambda value, limit=limit: abs(value) <= limit
        if rule(value):
            print(f"pass: {name} {value:g}")
            passed += 1
            continue
        full_key = f"{key}-{arguments.level}" if key else None
        if full_key and full_key in pending:
            print(f"pass: {name} {value:g} misses, listed as {full_key}")
            passed += 1
        else:
            listed = f" (not listed as {full_key})" if full_key else ""
            print(f"FAIL: {name} {value:g}{listed}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
