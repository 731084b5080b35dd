#!/usr/bin/env python3
"""Write the pin plan, or the supply pins' shapes, from a released abstract LEF,
or the pin plan of a new floorplan from its DEF."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

SUPPLIES = {"POWER", "GROUND"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SIDE_ORDER = ("west", "north", "east", "south")


class PlanError(Exception):
    pass


def nanometres(text, units):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        raise PlanError(f"{text} um is off the database grid")
    return round(value)


def read_abstract(path):
    lines = Path(path).read_text().splitlines()
    units = None
    die = None
    macro = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and macro is None:
            macro = words[1]
        elif keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
            units = int(words[2])
        elif keyword == "SIZE" and pin is None:
            die = (nanometres(words[1], units), nanometres(words[3], units))
        elif keyword == "PIN":
            pin = {"name": words[1], "use": None, "shapes": []}
        elif pin is not None:
            if keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port:
                if layer is None or len(words) != 5:
                    raise PlanError(f"line {number}: unreadable pin shape: {line.strip()}")
                pin["shapes"].append((layer, *(nanometres(v, units) for v in words[1:5])))
            elif keyword in ("POLYGON", "PATH", "VIA") and in_port:
                raise PlanError(f"line {number}: pin {pin['name']} has a {keyword}, only RECT shapes are read")
            elif keyword == "END" and len(words) == 1:
                in_port = False
                layer = None
            elif keyword == "END" and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
    if units is None or die is None or macro is None or pin is not None:
        raise PlanError(f"{path} has no units, no macro or its size, or an unfinished pin")
    return macro, units, die, pins


def side_of(die, x1, y1, x2, y2):
    touching = []
    if x1 == 0:
        touching.append("west")
    if x2 == die[0]:
        touching.append("east")
    if y1 == 0:
        touching.append("south")
    if y2 == die[1]:
        touching.append("north")
    return touching


def microns(nm, units):
    return f"{nm / units:.3f}"


def centre(low, high, units):
    # A shape of odd size has its centre on a half nanometre, which takes a
    # fourth decimal.
    text = f"{(low + high) / (2 * units):.4f}"
    return text[:-1] if text.endswith("0") else text


def plan_rows(units, die, pins):
    rows = []
    for name, pin in pins.items():
        if pin["use"] in SUPPLIES:
            continue
        if pin["use"] not in ("SIGNAL", "CLOCK", None):
            raise PlanError(f"pin {name} has use {pin['use']}")
        if len(pin["shapes"]) != 1:
            raise PlanError(f"pin {name} has {len(pin['shapes'])} shapes, the plan takes one")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        touching = side_of(die, x1, y1, x2, y2)
        if len(touching) != 1:
            raise PlanError(f"pin {name} touches {len(touching)} die edges")
        side = touching[0]
        if layer not in EDGE_LAYERS[side]:
            raise PlanError(f"pin {name} is on {layer} at the {side} edge")
        along = y1 if side in ("west", "east") else x1
        rows.append((SIDE_ORDER.index(side), along, name, layer, centre(x1, x2, units), centre(y1, y2, units),
                     microns(x2 - x1, units), microns(y2 - y1, units), side))
    if not rows:
        raise PlanError("the abstract has no signal pins")
    return [row[2:] for row in sorted(rows)]


def supply_rows(units, pins):
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in SUPPLIES:
            continue
        if not pin["shapes"]:
            raise PlanError(f"supply pin {name} has no shapes")
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            rows.append((name, layer, x1, y1, x2, y2, pin["use"]))
    uses = {row[6] for row in rows}
    if uses != SUPPLIES:
        raise PlanError(f"the abstract has no {' and no '.join(sorted(SUPPLIES - uses))} pin")

    # The LEF lists a pin's straps in no set order, so the rows are sorted to
    # keep the comparison to the shapes alone.
    return [(name, use, layer, *(microns(value, units) for value in corners))
            for name, layer, *corners, use in sorted(rows)]


# Floorplan plan
# Pins stand on every other track of their layer, so that neighbours on one
# layer keep a free track between them. Each shape reaches into the die from
# its edge by the depth the I/O placer gives it.
TRACKS = {"M4": (12, 48), "M5": (12, 48), "M6": (16, 64), "M7": (16, 64)}
SHAPES = {"M4": (84, 24), "M5": (84, 24), "M6": (69, 32), "M7": (69, 32)}

# Groups along the west and east edges, as fractions of the die height from
# the south. The pipe runs from west to east: the span input stands beside
# the combiner in the north half, under the line stores, and the compressed
# input south of it. The compressed output leaves below the output buffer,
# with the ring above it. Chain ports stand at the height of their band.
EDGE_GROUPS = [
    ("west", r"span_", (0.55, 0.95)),
    ("west", r"(clk|rst_n|scan_en|scan_in\[16\])$", (0.50, 0.53)),
    ("west", r"cin_", (0.15, 0.48)),
    ("east", r"(ring_|scan_out\[16\]$)", (0.62, 0.74)),
    ("east", r"cout_", (0.30, 0.60)),
]
CORE_CHAINS = 16


def read_floorplan(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if units != 1000:
        raise PlanError(f"{path} counts {units} units a micron, and the tracks are given in nanometres")
    x1, y1, x2, y2 = (int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    if (x1, y1) != (0, 0):
        raise PlanError(f"{path}: the die does not start at the origin")
    rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows:
        raise PlanError(f"{path} has no rows")
    row_height = min(b - a for a, b in zip(sorted({r[1] for r in rows}), sorted({r[1] for r in rows})[1:]))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    regions = {name: tuple(int(v) for v in box) for name, *box in
               re.findall(r"^\s*- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "REGIONS"), re.M)}
    ports = re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)(.*?);", section(text, "PINS"), re.M | re.S)
    signals = sorted(name.replace("\\", "") for name, _, rest in ports if not re.search(r"\+ USE (POWER|GROUND)", rest))
    if not signals:
        raise PlanError(f"{path} has no signal ports")
    return units, (x2, y2), core, regions, signals


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def bit_order(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or 0))


class Edge:
    """Free pin slots of one die edge, on two layers"""

    def __init__(self, side, layers, low, high):
        self.side = side
        self.slots = {}
        for layer in layers:
            offset, pitch = TRACKS[layer]
            first = -(-(low - offset) // (2 * pitch))
            position = offset + first * 2 * pitch
            while position <= high:
                self.slots[position] = layer
                position += 2 * pitch

    def take(self, position):
        return position, self.slots.pop(position)

    def nearest(self, target):
        return min(self.slots, key=lambda slot: (abs(slot - target), slot))

    def spread(self, count, low, high):
        """count free slots spread evenly over low to high"""
        free = sorted(slot for slot in self.slots if low <= slot <= high)
        if len(free) < count:
            raise PlanError(f"{count} pins do not fit between {low} and {high} nm on the {self.side} edge")
        if count == 1:
            return [free[len(free) // 2]]
        return [free[round(index * (len(free) - 1) / (count - 1))] for index in range(count)]

    def packed(self, count, centre):
        """The count free slots nearest to centre, in order along the edge"""
        if len(self.slots) < count:
            raise PlanError(f"{count} pins do not fit on the {self.side} edge")
        return sorted(sorted(self.slots, key=lambda slot: (abs(slot - centre), slot))[:count])


def floorplan_pins(units, die, core, regions, signals):
    """Pin shapes of every signal port, in the form of read_abstract's pins"""
    width, height = die
    edges = {
        "west": Edge("west", ("M4", "M6"), core[1], core[3]),
        "east": Edge("east", ("M4", "M6"), core[1], core[3]),
        "north": Edge("north", ("M5", "M7"), core[0], core[2]),
        "south": Edge("south", ("M5", "M7"), core[0], core[2]),
    }
    placed = {}

    def put(name, side, position):
        position, layer = edges[side].take(position)
        depth, breadth = SHAPES[layer]
        if side == "west":
            shape = (layer, 0, position - breadth // 2, depth, position + breadth - breadth // 2)
        elif side == "east":
            shape = (layer, width - depth, position - breadth // 2, width, position + breadth - breadth // 2)
        elif side == "south":
            shape = (layer, position - breadth // 2, 0, position + breadth - breadth // 2, depth)
        else:
            shape = (layer, position - breadth // 2, height - depth, position + breadth - breadth // 2, height)
        placed[name] = {"name": name, "use": "SIGNAL", "shapes": [shape]}

    # Chain ports at their bands
    band = (core[3] - core[1]) / CORE_CHAINS
    for chain in range(CORE_CHAINS):
        level = core[1] + (chain + 0.5) * band
        for name, side in ((f"scan_in[{chain}]", "west"), (f"scan_out[{chain}]", "east")):
            if name not in signals:
                raise PlanError(f"the floorplan has no port {name}")
            put(name, side, edges[side].nearest(level))

    # Read-return bus over its column
    # Each stage's region gives the column, and both edges take the bits in
    # the same order on the same tracks, so that every bit runs straight
    # from north to south.
    for prefix, side, region in (("rret_in_", "north", "rret_stage_1"), ("rret_out_", "south", "rret_stage_2")):
        if region not in regions:
            raise PlanError(f"the floorplan has no region {region}")
        x1, _, x2, _ = regions[region]
        members = sorted((n for n in signals if n.startswith(prefix)), key=bit_order)
        for name, position in zip(members, edges[side].packed(len(members), (x1 + x2) // 2)):
            put(name, side, position)

    # West and east groups
    for side, pattern, (low, high) in EDGE_GROUPS:
        members = sorted((n for n in signals if n not in placed and re.match(pattern, n)), key=bit_order)
        if not members:
            raise PlanError(f"no port matches {pattern} on the {side} edge")
        for name, position in zip(members, edges[side].spread(len(members), round(low * height),
                                                              round(high * height))):
            put(name, side, position)

    unplaced = [name for name in signals if name not in placed]
    if unplaced:
        raise PlanError(f"{len(unplaced)} ports belong to no group, such as {', '.join(unplaced[:5])}")
    return placed


def commit_state():
    root = Path(__file__).resolve().parent.parent
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], capture_output=True, text=True,
                                 check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError):
        return "not recorded"
    return f"{commit} ({'clean' if not changed else f'{len(changed)} files changed or untracked'})"


def manifest_fields(path, lef):
    if not path.exists():
        return {}
    text = path.read_text()
    fields = dict(re.findall(r"^(commit|build)\s+(.+?)\s*$", text, re.M))
    listed = re.search(rf"^{re.escape(lef.name)}\s+\S+\s+\d+\s+([0-9a-f]{{64}})\s*$", text, re.M)
    if listed:
        fields["sha256"] = listed.group(1)
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", help="abstract LEF of the released block")
    source.add_argument("--floorplan", help="DEF of a floorplan with its register files placed and no pins")
    parser.add_argument("--manifest", help="views manifest, by default MANIFEST beside the LEF")
    parser.add_argument("--supplies", action="store_true",
                        help="write one row for each shape of the POWER and GROUND pins instead of the plan")
    parser.add_argument("--release", help="release that the LEF belongs to, named in the header")
    parser.add_argument("--out", help="output CSV, by default flow/pin_plan.csv or flow/supply_pins.csv")
    args = parser.parse_args()
    out_path = args.out or ("flow/supply_pins.csv" if args.supplies else "flow/pin_plan.csv")
    if args.floorplan:
        if args.supplies:
            print("pin_plan: the supply pins come from a LEF, not from a floorplan", file=sys.stderr)
            return 1
        return write_floorplan_plan(Path(args.floorplan), out_path)

    lef = Path(args.lef)
    manifest = Path(args.manifest) if args.manifest else lef.parent / "MANIFEST"
    try:
        macro, units, die, pins = read_abstract(lef)
        rows = supply_rows(units, pins) if args.supplies else plan_rows(units, die, pins)
    except (OSError, PlanError, ValueError, IndexError) as error:
        print(f"pin_plan: {error}", file=sys.stderr)
        return 1

    # A LEF that differs from the one its manifest lists was not written by
    # that build, so its commit would be wrong in the header.
    fields = manifest_fields(manifest, lef)
    digest = hashlib.sha256(lef.read_bytes()).hexdigest()
    if fields.get("sha256", digest) != digest:
        print(f"pin_plan: {lef} is not the {lef.name} that {manifest} lists", file=sys.stderr)
        return 1

    die_line = f"# Die: {microns(die[0], units)} x {microns(die[1], units)} um"
    if args.supplies:
        source = f"release {args.release}'s hand-off LEF" if args.release else f"the hand-off LEF at {lef.parent}"
        header = [
            f"# Supply pins of {macro}, generated by scripts/pin_plan.py --supplies from {source}; do not edit",
            f"# Source sha256: {digest}",
            f"# Commit: {fields.get('commit', 'not recorded')}",
            f"{die_line}; one row per port shape, its corners x1 y1 x2 y2 in um",
            "pin,use,layer,x1,y1,x2,y2",
        ]
        summary = f"{len(rows)} supply shapes"
    else:
        header = [
            f"# Pin plan of {macro}, generated by scripts/pin_plan.py; do not edit",
            f"# Source: {lef.name} from the hand-off views at {lef.parent}",
            f"# Source sha256: {digest}",
            f"# Build: {fields.get('build', 'not recorded')}, commit {fields.get('commit', 'not recorded')}",
            f"{die_line}; x and y are the shape centre in um",
            "port,layer,x,y,width,height,side",
        ]
        summary = f"{len(rows)} signal pins"
    with open(out_path, "w") as out:
        out.write("\n".join(header) + "\n")
        for row in rows:
            out.write(",".join(row) + "\n")
    print(f"pin_plan: {summary} written to {out_path}")
    return 0


def write_floorplan_plan(path, out_path):
    try:
        design = re.search(r"^DESIGN (\S+) ;", path.read_text(), re.M).group(1)
        units, die, core, regions, signals = read_floorplan(path)
        rows = plan_rows(units, die, floorplan_pins(units, die, core, regions, signals))
    except (OSError, PlanError, ValueError, AttributeError) as error:
        print(f"pin_plan: {error}", file=sys.stderr)
        return 1
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    header = [
        f"# Pin plan of {design}, generated by scripts/pin_plan.py --floorplan from its floorplan; do not edit",
        f"# Source: {path.name} at {path.parent}",
        f"# Source sha256: {digest}",
        f"# Commit: {commit_state()}",
        f"# Die: {microns(die[0], units)} x {microns(die[1], units)} um; x and y are the shape centre in um",
        "port,layer,x,y,width,height,side",
    ]
    with open(out_path, "w") as out:
        out.write("\n".join(header) + "\n")
        for row in rows:
            out.write(",".join(row) + "\n")
    print(f"pin_plan: {len(rows)} signal pins written to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
