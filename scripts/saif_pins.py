#!/usr/bin/env python3
# ============================================================================
# saif_pins.py : a netlist's net activity given to its cells' pins, as SAIF
# ============================================================================
"""The simulator writes the activity of a gate-level netlist as SAIF with
one entry a net of the module under the scope and none for the cells'
pins, while a timing tool's read_saif gives activity only to the pins that
a file names under each instance. This script reads that SAIF and the
Verilog netlist of the module, and writes a SAIF in which every pin of
every cell and macro carries the activity of the net it is connected to.
The module's own nets (its ports among them) are kept as they are.

    python3 scripts/saif_pins.py --saif IN.saif --netlist final.v --module M \\
        --scope a2a_tb.dut.u_slice0 --out OUT.saif

It fails when the scope or the module is missing, or when fewer than 95%
of the cells' connected pins find their net in the file.
"""

import argparse
import re
import sys

NET_LINE = re.compile(r"^\((\S+)\s+(\(T0 .*\))\)\s*$")
ESCAPE = re.compile(r"\\(.)")


def unescape_saif(name):
    return ESCAPE.sub(r"\1", name)


def escape_saif(name):
    return re.sub(r"([\[\].\\/])", r"\\\1", name)


def read_saif(path, scope):
    """Header lines, and {net: durations} of the scope's own NET section."""
    header = []
    nets = {}
    stack = []
    found = False
    in_header = True
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if in_header and not text.startswith("(INSTANCE"):
                if text and not text.startswith("(SAIFILE"):
                    header.append(text)
                continue
            in_header = False
            if text.startswith("(INSTANCE"):
                stack.append(("INSTANCE", unescape_saif(text.split(None, 1)[1].strip())))
                continue
            if text == "(NET" or text == "(PORT":
                stack.append((text[1:], None))
                continue
            if text == ")":
                if stack:
                    stack.pop()
                continue
            if stack and stack[-1][0] in ("NET", "PORT"):
                path_names = [name for kind, name in stack if kind == "INSTANCE"]
                if ".".join(path_names) == scope:
                    found = True
                    match = NET_LINE.match(text)
                    if not match:
                        raise SystemExit(f"saif_pins: {path}: unparsed line: {text}")
                    nets[unescape_saif(match.group(1))] = match.group(2)
    if not found:
        raise SystemExit(f"saif_pins: {path}: no net under scope {scope}")
    return header, nets


def verilog_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_top(text, separator=","):
    """Splits at separators outside parentheses and braces."""
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_netlist(path, module):
    """[(instance, [(pin, net or None)])] of the module's cell instances."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        raise SystemExit(f"saif_pins: {path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    # Statements end at a semicolon that no escaped name holds
    statements = re.split(r";(?=\s)", body)
    instances = []
    keywords = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in keywords:
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        instance = verilog_name(match.group(2))
        pins = []
        for connection in split_top(match.group(3)):
            connection = connection.strip()
            pin_match = re.match(r"\.(\S+?)\s*\((.*)\)\s*$", connection, re.S)
            if not pin_match:
                continue
            pin, expression = pin_match.group(1), pin_match.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [bit.strip() for bit in split_top(expression[1:-1])]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{width - 1 - index}]", net_of(bit)))
            else:
                pins.append((pin, net_of(expression)))
        instances.append((instance, pins))
    if not instances:
        raise SystemExit(f"saif_pins: {path}: module {module} has no cell instance")
    return instances


def net_of(expression):
    """The net of a one-bit expression, or None for a constant."""
    expression = expression.strip()
    if re.match(r"^\d*'[bhd]", expression):
        return None
    if expression.startswith("\\"):
        # Escaped name, possibly with a bit select after its space
        name, _, rest = expression[1:].partition(" ")
        rest = rest.strip()
        return name + rest if rest.startswith("[") else name
    return expression.replace(" ", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--scope", required=True, help="instance path in the SAIF, dot-separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-pct", type=float, default=95.0)
    arguments = parser.parse_args()

    header, nets = read_saif(arguments.saif, arguments.scope)
    instances = read_netlist(arguments.netlist, arguments.module)

    connected = 0
    given = 0
    missing = []
    lines = ["(SAIFILE"] + header
    for name in arguments.scope.split("."):
        lines.append(f"(INSTANCE {escape_saif(name)}")
    lines.append("(NET")
    for net, durations in nets.items():
        lines.append(f"({escape_saif(net)} {durations})")
    lines.append(")")
    for instance, pins in instances:
        entries = []
        for pin, net in pins:
            if net is None:
                continue
            connected += 1
            if net in nets:
                given += 1
                entries.append(f"({escape_saif(pin)} {nets[net]})")
            elif len(missing) < 10:
                missing.append(f"{instance}/{pin} on {net}")
        if entries:
            lines.append(f"(INSTANCE {escape_saif(instance)}")
            lines.append("(PORT")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
    lines.extend(")" for _ in arguments.scope.split("."))
    lines.append(")")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    share = 100.0 * given / connected if connected else 0.0
    print(f"saif_pins: {len(instances)} instances, {connected} connected pins, "
          f"{given} given their net's activity ({share:.1f}%), {len(nets)} nets in the file")
    if share < arguments.min_pct:
        for entry in missing:
            print(f"saif_pins: no activity for {entry}")
        print(f"saif_pins: FAIL: {share:.1f}% of the pins, below {arguments.min_pct}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
