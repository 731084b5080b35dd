#!/usr/bin/env python3
"""Per-pin SAIF of a flat netlist from a SAIF of its nets."""

import argparse
import re
import sys

# The timing tool's SAIF reader finds pins only by instance and pin name,
# while the simulator writes the nets of a flat netlist at its top. Each
# cell pin takes the activity of the net on it here.

ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\).*\))\)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def unescape(token):
    return re.sub(r"\\(.)", r"\1", token)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def net_name(expression):
    expression = expression.strip()
    return expression[1:].strip() if expression.startswith("\\") else expression


def read_saif(path, scope):
    # Header lines, and the entries of the nets directly in the scope
    header = []
    nets = {}
    blocks = []
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            if not line:
                continue
            if line == ")":
                if not blocks:
                    sys.exit(f"saif_pins: unbalanced {path}")
                blocks.pop()
            elif line.startswith("(SAIFILE"):
                blocks.append("SAIFILE")
            elif line.startswith("(INSTANCE "):
                blocks.append(unescape(line.split(None, 1)[1]))
            elif line == "(NET":
                blocks.append("NET")
            elif len(blocks) == 1:
                header.append(line)
            else:
                match = ENTRY.match(line)
                if match and blocks[-1] == "NET" and blocks[1:-1] == scope:
                    nets[unescape(match.group(1))] = match.group(2)
    if blocks:
        sys.exit(f"saif_pins: {path} ends inside a block")
    return header, nets


def read_netlist(path):
    # Cell instances and their pins, with each pin's net
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = []
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = []
        for pin, expression in PIN.findall(match.group(3)):
            if expression.startswith("{"):
                bits = [bit for bit in expression[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", net_name(bit)))
            elif expression:
                pins.append((pin, net_name(expression)))
        instances.append((net_name(match.group(2)), pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist's top, with /")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, nets = read_saif(args.saif, scope)
    if not nets:
        sys.exit(f"saif_pins: no nets under {args.scope} in {args.saif}")
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"saif_pins: no instances in {args.netlist}")

    # Pins whose net the simulator did not record, such as constants, stay
    # out and are left to the timing tool's own propagation.
    pins_written = 0
    pins_missed = 0
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        for name in scope:
            out.write(f"(INSTANCE {escape(name)}\n")
        out.write("(NET\n")
        for name, entry in nets.items():
            out.write(f"({escape(name)} {entry})\n")
        out.write(")\n")
        for name, pins in instances:
            entries = []
            for pin, net in pins:
                if net in nets:
                    entries.append(f"({escape(pin)} {nets[net]})")
                else:
                    pins_missed += 1
            if entries:
                out.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
                pins_written += len(entries)
        out.write(")\n" * (len(scope) + 1))
    print(f"saif_pins: {len(instances)} instances, {pins_written} pins with activity, "
          f"{pins_missed} pins on nets without")


if __name__ == "__main__":
    main()
