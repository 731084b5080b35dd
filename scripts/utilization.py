#!/usr/bin/env python3
"""Starting utilization of the outline, and the utilization of the final layout."""

import argparse
import glob
import os
import re
import sys

# The outline is sized for the synthesized netlist with every flop at the
# size of the scan flop that replaces it, and the register files, at 53% of
# the core. A frozen outline starts lower once the netlist shrinks, and below
# 50% it no longer fits the design it was sized for (as the floorplan check).
START_TARGET_PCT = 53.0
START_FLOOR_PCT = 50.0

FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_sizes(platform):
    paths = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef"))
    if len(paths) < 5:
        sys.exit(f"cell views missing in {platform}/lef")
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = float(words[1]) * float(words[3])
                elif master and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(master)
    return sizes, blocks


def read_core(path):
    with open(path) as layout:
        text = layout.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    if not rows:
        sys.exit(f"no rows in {path}")
    width = max(row[2] for row in rows) - min(row[0] for row in rows)
    height = max(row[1] for row in rows) + 0.27 - min(row[1] for row in rows)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"no components in {path}")
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M)
    return width, height, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the floorplan reads")
    parser.add_argument("--def", dest="layout", required=True, help="final layout, for its core and cells")
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.platform)
    width, height, masters = read_core(args.layout)
    core = width * height

    # Start: the synthesized netlist with scan flops
    with open(args.netlist) as netlist:
        text = netlist.read()
    cells = 0.0
    macros = 0.0
    count = 0
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        flop = FLOP.match(master)
        if flop:
            master = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
        if master not in sizes:
            sys.exit(f"no cell view of {master} in the netlist {args.netlist}")
        count += 1
        if master in blocks:
            macros += sizes[master]
        else:
            cells += sizes[master]
    if count == 0:
        sys.exit(f"no cells in {args.netlist}")
    start_pct = 100.0 * (cells + macros) / core
    print(f"utilization: core {width:.3f} x {height:.3f} um ({core:.1f} um2) in {args.layout}")
    print(f"utilization: {count} synthesized cells, {cells:.1f} um2 with scan flops, "
          f"register files {macros:.1f} um2, {start_pct:.1f}% at the start")

    # Final layout, without fill and decap cells
    placed = 0.0
    for master in masters:
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        if master not in sizes:
            sys.exit(f"no cell view of {master} in the layout {args.layout}")
        placed += sizes[master]
    print(f"utilization: {100.0 * placed / core:.1f}% in the final layout without fill and decap cells")

    figure = f"{start_pct:.1f}%"
    passed = START_FLOOR_PCT <= round(start_pct, 1) <= START_TARGET_PCT
    print(f"utilization: start {figure}, limits {START_FLOOR_PCT:.0f}% to {START_TARGET_PCT:.0f}%")
    print(f"CHECK utilization {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, ValueError) as error:
        print(f"utilization: {error}")
        print("CHECK utilization FAIL no-run")
        sys.exit(1)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"utilization: {stop.code}")
            print("CHECK utilization FAIL no-run")
            sys.exit(1)
        raise
