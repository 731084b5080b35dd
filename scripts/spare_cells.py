#!/usr/bin/env python3
"""List the spare cell groups of a placed or routed layout and check that every spare is unused.

With --used, spares that a metal-only change joined to the logic are marked
as used, and every other spare must still be unused. With --boxes, write
instead the boxes of the control band and of each pipe's encoder loop, where
flow/spares.tcl puts more groups (BLIT_SPARE_BOXES)."""

import argparse
import hashlib
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"spare_g(\d+)_(\w+)_(\d+)$")
FLAVOURS = ("R", "L", "SL")


def read_pins(lef_paths):
    """Signal pin directions of every cell, by master and pin"""
    directions = defaultdict(dict)
    sizes = {}
    for path in lef_paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:1] == ["PIN"]:
                pin = words[1]
            elif master and pin and words[:1] == ["DIRECTION"]:
                directions[master][pin] = words[1]
            elif master and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
                pin = None
            elif master and pin and words[:2] == ["END", pin]:
                pin = None
    return directions, sizes


def sections(path):
    """Statements of the COMPONENTS and NETS sections, each as one string"""
    found = {"COMPONENTS": [], "NETS": []}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in found and current is None:
                current = words[0]
                continue
            if current and words[:2] == ["END", current]:
                current = None
                continue
            if current is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    return found


# Units whose boxes take more spare groups, by register name. The control
# band holds the job control, the handshake, the slot sequencer, the ring node
# and registers, the output signatures and the output arbiter.
CONTROL_BAND = re.compile(r"^(u_engine\.)?u_(job|handshake|sequencer|ring_node|ring_regs|signature|arbiter)\.")
ENCODER_LOOP = re.compile(r"u_pipe\[(\d+)\]\.u_slice\.u_enc\.u_loop\.")
REGISTER = re.compile(r"^(SDFH|DFFHQN|DFFLQN)")
# Nets with more pins than this (clocks, resets, scan enable, wide enables)
# say nothing about where a gate belongs.
LOCAL_NET_PINS = 32


def unit_boxes(text, units, sizes):
    """Boxes of the middle 80% of each unit's cells, a gate taking the unit
    of most of its neighbours until no gate changes"""
    centres = {}
    unit = {}
    for statement in text["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match or match.group(2) not in sizes or SPARE.match(match.group(1)):
            continue
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
        if REGISTER.match(master):
            loop = ENCODER_LOOP.search(name)
            if CONTROL_BAND.match(name):
                unit[name] = "control band"
            elif loop:
                unit[name] = f"encoder loop, pipe {loop.group(1)}"
            else:
                unit[name] = ""
    neighbours = defaultdict(set)
    for statement in text["NETS"]:
        head = statement.split("+")[0]
        members = {instance.replace("\\", "") for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head)}
        members &= centres.keys()
        if 1 < len(members) <= LOCAL_NET_PINS:
            for member in members:
                neighbours[member] |= members - {member}
    gates = [name for name in centres if name not in unit]
    for _ in range(100):
        changed = 0
        for gate in gates:
            votes = defaultdict(int)
            for other in neighbours[gate]:
                if unit.get(other) is not None:
                    votes[unit[other]] += 1
            if votes:
                best = max(sorted(votes), key=votes.get)
                if unit.get(gate) != best:
                    unit[gate] = best
                    changed += 1
        if not changed:
            break
    boxes = {}
    for name in sorted({value for value in unit.values() if value}):
        xs = sorted(centres[cell][0] for cell, value in unit.items() if value == name)
        ys = sorted(centres[cell][1] for cell, value in unit.items() if value == name)
        low, high = len(xs) // 10, len(xs) - 1 - len(xs) // 10
        boxes[name] = (math.floor(xs[low]), math.floor(ys[low]), math.ceil(xs[high]), math.ceil(ys[high]), len(xs))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", action="store_true", help="allow and mark spares that a change has used")
    parser.add_argument("--boxes", action="store_true", help="write the boxes of the control band and encoder loops")
    args = parser.parse_args()

    lefs = [Path(args.platform) / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
    missing = [str(path) for path in lefs + [Path(args.def_path)] if not path.is_file()]
    if missing:
        sys.exit(f"spare_cells: {', '.join(missing)} missing")
    directions, sizes = read_pins(lefs)

    text = sections(args.def_path)
    if not text["COMPONENTS"] or not text["NETS"]:
        sys.exit(f"spare_cells: {args.def_path} has no COMPONENTS or no NETS section")
    units = None
    with open(args.def_path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if units is None:
        sys.exit(f"spare_cells: {args.def_path} gives no distance units")

    if args.boxes:
        boxes = unit_boxes(text, units, sizes)
        if "control band" not in boxes or not any(name.startswith("encoder loop") for name in boxes):
            sys.exit(f"spare_cells: {args.def_path} has no control band or no encoder loop")
        lines = [f"# Boxes of the middle 80% of each unit's cells in {args.def_path}, x1 y1 x2 y2 in um",
                 "unit,x1,y1,x2,y2,cells"]
        lines += [f"{name},{x1},{y1},{x2},{y2},{count}" for name, (x1, y1, x2, y2, count) in boxes.items()]
        Path(args.out).write_text("\n".join(lines) + "\n")
        print("\n".join(lines[1:]))
        print("BLIT_SPARE_BOXES = " + " ".join(f"{x1}.0 {y1}.0 {x2}.0 {y2}.0" for x1, y1, x2, y2, _ in boxes.values()))
        return 0

    # Spare instances
    spares = {}
    for statement in text["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            sys.exit(f"spare_cells: unread component: {statement[:80]}")
        name, master = match.groups()
        if not SPARE.match(name):
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if master not in directions or master not in sizes:
            sys.exit(f"spare_cells: {name} is a {master}, which the cell libraries do not hold")
        spares[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else "",
        }
    if not spares:
        sys.exit(f"spare_cells: no spare cells in {args.def_path}")

    # Connections of the spares
    pin_net = {}
    net_pins = {}
    for statement in text["NETS"]:
        match = re.match(r"- (\S+)", statement)
        if not match:
            sys.exit(f"spare_cells: unread net: {statement[:80]}")
        head = statement.split("+")[0]
        terminals = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if any(instance in spares for instance, _ in terminals):
            net_pins[match.group(1)] = terminals
            for terminal in terminals:
                pin_net[terminal] = match.group(1)

    # Checks
    problems = []
    tie_drivers = {}
    for name, cell in spares.items():
        if SPARE.match(name).group(2) == "tielo":
            for pin, direction in directions[cell["master"]].items():
                if direction == "OUTPUT" and (name, pin) in pin_net:
                    tie_drivers[pin_net[(name, pin)]] = name
    for net, driver in tie_drivers.items():
        for instance, pin in net_pins[net]:
            if instance not in spares:
                problems.append(f"tie net {net} of {driver} reaches {instance}/{pin}, which is no spare")
    used = set()
    for name, cell in spares.items():
        if SPARE.match(name).group(2) == "tielo":
            continue
        for pin, direction in directions[cell["master"]].items():
            net = pin_net.get((name, pin))
            if (direction == "OUTPUT" and net is not None) or (direction == "INPUT" and net is not None
                                                                and net not in tie_drivers):
                used.add(name)
    for name, cell in sorted(spares.items()):
        if cell["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {cell['status']}, not FIXED")
        if SPARE.match(name).group(2) == "tielo" or (args.used and name in used):
            continue
        for pin, direction in sorted(directions[cell["master"]].items()):
            net = pin_net.get((name, pin))
            if direction == "OUTPUT" and net is not None:
                problems.append(f"output {name}/{pin} drives net {net}")
            elif direction == "INPUT" and net is None:
                problems.append(f"input {name}/{pin} is on no net")
            elif direction == "INPUT" and net not in tie_drivers:
                problems.append(f"input {name}/{pin} is on {net}, which no spare tie cell drives")
    for message in problems[:20]:
        print(f"spare_cells: {message}")
    if problems:
        print(f"spare_cells: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'} in {args.def_path}")
        return 1

    # Groups
    groups = defaultdict(list)
    for name, cell in spares.items():
        groups[int(SPARE.match(name).group(1))].append(name)
    area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in spares.values())
    digest = hashlib.sha256(Path(args.def_path).read_bytes()).hexdigest()[:16]
    summary = (f"# {len(groups)} groups, {len(spares)} cells, {area:.1f} um2. Every input is tied low by the"
               " group's tie cells and no output is connected.")
    if args.used:
        touched = sorted({SPARE.match(name).group(1) for name in used}, key=int)
        summary = (f"# {len(groups)} groups, {len(spares)} cells, {area:.1f} um2. {len(used)} cells of groups "
                   f"{', '.join('g' + g for g in touched)} are used (role 'used'); every other spare has its inputs "
                   "tied low and no output connected.")
    lines = [
        f"# Spare cell groups, generated by scripts/spare_cells.py from {args.def_path} (sha256 {digest})",
        summary,
        "# Coordinates in um, lower left corner of each cell; the centre is that of the group's bounding box.",
        "group,centre_x,centre_y,instance,master,role,x,y,orient",
    ]
    for number in sorted(groups):
        names = sorted(groups[number], key=lambda name: (spares[name]["y"], spares[name]["x"]))
        boxes = [(spares[name]["x"], spares[name]["y"], spares[name]["x"] + sizes[spares[name]["master"]][0],
                  spares[name]["y"] + sizes[spares[name]["master"]][1]) for name in names]
        centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        for name in names:
            cell = spares[name]
            role = "tie" if SPARE.match(name).group(2) == "tielo" else "used" if name in used else "spare"
            lines.append(f"g{number},{centre_x:.3f},{centre_y:.3f},{name},{cell['master']},{role},"
                         f"{cell['x']:.3f},{cell['y']:.3f},{cell['orient']}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    state = f"{len(used)} used" if args.used else "all unused"
    print(f"spare_cells: {len(groups)} groups, {len(spares)} cells, {area:.1f} um2, {state}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
