#!/usr/bin/env python3
"""Setup slack by interface, unit and loop stage, from slack_paths.tcl's list."""
import argparse
import re
import sys
from collections import defaultdict

INTERFACES = [
    ("span in", r"^span_t"), ("cin in", r"^cin_t"), ("cout_tready in", r"^cout_tready$"),
    ("rret in", r"^rret_in_"), ("ring in", r"^ring_in_"), ("scan in", r"^scan_(en|in)"),
    ("reset", r"^(rst_n|ring_rst_n)$"),
]
OUTPUTS = [
    ("span_tready out", r"^span_tready$"), ("cin_tready out", r"^cin_tready$"), ("cout out", r"^cout_t"),
    ("rret out", r"^rret_out_"), ("ring out", r"^ring_out_"), ("scan out", r"^scan_out"),
]
# Loop registers by stage (encoder loop and decoder reconstruction)
STAGES = [
    (r"\.u_enc\.u_loop\.predict_", "encoder loop stage 1 (prediction)"),
    (r"\.u_enc\.u_loop\.quant_", "encoder loop stage 2 (quantization)"),
    (r"\.u_enc\.u_loop\.(recon_|rate_|qp|last_|fullness)", "encoder loop stage 3 (reconstruction, rate)"),
    (r"\.u_dec\.u_recon\.", "decoder reconstruction"),
]


def unit_of(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"^u_engine\.", "", name)
    parts = name.split(".")
    if parts[0].startswith("u_pipe["):
        return ".".join(parts[:3]) if len(parts) > 3 else ".".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    return "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths")
    args = parser.parse_args()
    rows = []
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^(-?\d+\.\d) (\S+) (\S+) (\d+)$", line.strip())
            if not match:
                sys.exit(f"{args.paths}:{number}: unread line: {line.strip()}")
            rows.append((float(match[1]), match[2], match[3]))
    if not rows:
        sys.exit(f"{args.paths} lists no endpoint")

    groups = defaultdict(list)
    for slack, start, end in rows:
        port_in = next((name for name, pattern in INTERFACES if re.search(pattern, start)), None)
        port_out = next((name for name, pattern in OUTPUTS if re.search(pattern, end)), None)
        if port_in:
            groups[("interface", port_in)].append(slack)
        if port_out:
            groups[("interface", port_out)].append(slack)
        if not port_out:
            groups[("unit", unit_of(end))].append(slack)
        for pattern, stage in STAGES:
            if re.search(pattern, end):
                groups[("loop", stage)].append(slack)
        if end.startswith("clockgate"):
            groups[("kind", "clock gate enables")].append(slack)

    print(f"{'by':9} {'group':48} {'worst':>7} {'failing':>8} {'listed':>7}")
    for (kind, name), slacks in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
        failing = sum(1 for slack in slacks if slack < 0)
        print(f"{kind:9} {name:48} {min(slacks):7.1f} {failing:8d} {len(slacks):7d}")


if __name__ == "__main__":
    main()
