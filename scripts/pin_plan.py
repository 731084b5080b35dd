#!/usr/bin/env python3
"""Write the pin plan, or the supply pins' shapes, from a released abstract LEF."""

import argparse
import hashlib
import re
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
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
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
    if units is None or die is None or pin is not None:
        raise PlanError(f"{path} has no units, no macro size or an unfinished pin")
    return units, die, pins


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
    parser.add_argument("--lef", required=True, help="abstract LEF of the released block")
    parser.add_argument("--manifest", help="views manifest, by default MANIFEST beside the LEF")
    parser.add_argument("--supplies", action="store_true",
                        help="write one row for each shape of the POWER and GROUND pins instead of the plan")
    parser.add_argument("--release", help="release that the LEF belongs to, named in the header")
    parser.add_argument("--out", help="output CSV, by default flow/pin_plan.csv or flow/supply_pins.csv")
    args = parser.parse_args()
    out_path = args.out or ("flow/supply_pins.csv" if args.supplies else "flow/pin_plan.csv")

    lef = Path(args.lef)
    manifest = Path(args.manifest) if args.manifest else lef.parent / "MANIFEST"
    try:
        units, die, pins = read_abstract(lef)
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
            f"# Supply pins of blit_engine, generated by scripts/pin_plan.py --supplies from {source}; do not edit",
            f"# Source sha256: {digest}",
            f"# Commit: {fields.get('commit', 'not recorded')}",
            f"{die_line}; one row per port shape, its corners x1 y1 x2 y2 in um",
            "pin,use,layer,x1,y1,x2,y2",
        ]
        summary = f"{len(rows)} supply shapes"
    else:
        header = [
            "# Pin plan of blit_engine, generated by scripts/pin_plan.py; do not edit",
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


if __name__ == "__main__":
    sys.exit(main())
