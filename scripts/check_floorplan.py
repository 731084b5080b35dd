#!/usr/bin/env python3
"""Hold a placed blit engine to its floorplan and scan targets."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION_TARGET = 0.53
# The outline was sized for 53% at RTL freeze and stays frozen, so a netlist
# that shrinks after the freeze starts lower. Release 1.1 took 1,115 um2 of
# clock gates out and starts at 51.7%; below 50% the outline would no longer
# fit the design it was sized for.
UTILIZATION_FLOOR = 0.50
UTILIZATION_CEILING = 0.70
ASPECT = 1.2
# Outline frozen at RTL freeze (floorplan document, Outline). The one-pipe
# derivative's outline is frozen at its own RTL freeze, and until then the
# die is held to the outline in its settings.
FROZEN_DIE = {"blit_engine": (219.672, 183.060)}
PIPES = {"blit_engine": 2, "blit_engine_1p": 1}
CORE_MARGIN = 2.16
HALO_UM = 2.0
PAIR_CHANNEL_MIN_UM = 6.0
RRET_CHANNEL_UM = (10.0, 14.0)
FLUSH_UM = 0.1
GRID_UM = 0.001
CORE_CHAINS = 16
# Scan order after placement
# The first stitch keeps the flops behind one clock gate together where they
# lie within 10 um and orders the group by its middle, so a chain may step
# west by up to that reach when it is stitched. Resizing and detailed
# placement then move a flop by a few tenths of a micron, rarely by more than
# 2 um, so a step west of more than both together breaks the order.
STITCH_REACH_UM = 10.0
LEGALIZATION_UM = 2.0
PIN_TOLERANCE_UM = 0.001
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
# DEF orientations whose pins face east for a macro drawn with its pins on the west
PINS_EAST = {"FN", "S"}


class Design:
    def __init__(self, def_path, lef_paths):
        self.sizes = {}
        self.macro_masters = set()
        for lef in lef_paths:
            self.read_lef(lef)
        self.components = {}
        self.pins = {}
        self.pin_shapes = {}
        self.nets = {}
        self.rows = []
        self.read_def(def_path)

    def read_lef(self, path):
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                self.sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                self.macro_masters.add(master)

    def read_def(self, path):
        text = Path(path).read_text()
        self.name = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        for row in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(v) for v in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for item in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = item.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
            if place:
                x, y = int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu
                self.components[unescape(name)] = (master, x, y, place.group(3))
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        self.supply_pins = {}
        for item in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
            name, _, rest = item.groups()
            layer = re.search(r"\+ LAYER (\S+)", rest)
            if re.search(r"\+ USE (POWER|GROUND)", rest):
                self.supply_pins[name] = layer.group(1) if layer else None
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", rest)
            if layer and place:
                self.pins[unescape(name)] = (layer.group(1), int(place.group(1)) / self.dbu,
                                             int(place.group(2)) / self.dbu)
            if place:
                self.pin_shapes[unescape(name)] = self.pin_shape(rest)
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        for item in re.finditer(r"- (\S+)(.*?);", section, re.S):
            name, rest = item.groups()
            self.nets[unescape(name)] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", rest)]
        self.net_of = {terminal: net for net, terminals in self.nets.items() for terminal in terminals}
        self.regions = {name: tuple(int(v) / self.dbu for v in box) for name, *box in re.findall(
            r"^\s*- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_section(text, "REGIONS"), re.M)}

    def pin_shape(self, text):
        """Layer and rectangle in um of a placed pin, or why it cannot be compared"""
        shapes = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text)
        if len(shapes) != 1 or text.count("+ PORT") > 1:
            return f"{len(shapes)} shapes"
        if place.group(3) != "N":
            return f"orientation {place.group(3)}"
        layer, *corners = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in corners)
        return (layer, (x + x1) / self.dbu, (y + y1) / self.dbu, (x + x2) / self.dbu, (y + y2) / self.dbu)

    def through_buffers(self, net):
        """The nets that a net reaches through buffers and inverters, itself first"""
        reached = [net]
        for instance, pin in self.nets.get(net, []):
            master = self.components.get(instance, ("",))[0]
            passes = pin == "A" and re.match(r"(BUF|HB|INV)", master)
            gates_scan_out = pin == "B" and instance.startswith("scan_out_gate_")
            if (passes or gates_scan_out) and (instance, "Y") in self.net_of:
                reached += self.through_buffers(self.net_of[(instance, "Y")])
        return reached

    def box(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)


def unescape(name):
    return name.replace("\\", "")


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, title, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {title}{': ' + detail if detail else ''}")
        self.failures += not passed


def read_config(path):
    """Settings of a flow configuration, after those of the files it includes"""
    settings = {}
    for line in Path(path).read_text().splitlines():
        include = re.match(r"include .*?(\w+\.mk)$", line)
        if include:
            settings.update(read_config(Path(path).parent / include.group(1)))
        match = re.match(r"export (\w+)\s*\+?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def outline(design, config):
    """The frozen outline, or for a design not yet frozen the one in its settings"""
    if design.name in FROZEN_DIE:
        return FROZEN_DIE[design.name], "frozen"
    return (float(config.get("BLIT_DIE_WIDTH", "nan")), float(config.get("BLIT_DIE_HEIGHT", "nan"))), "configured"


def check_outline(design, config, report):
    core = design.core()
    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    report.check("die is 1.2 times as wide as tall", abs(die_width / die_height - ASPECT) < 0.005,
                 f"{die_width:.3f} x {die_height:.3f} um")
    (width, height), kind = outline(design, config)
    report.check(f"die is the {kind} outline", abs(die_width - width) < 0.0005 and abs(die_height - height) < 0.0005,
                 f"{die_width:.3f} x {die_height:.3f} um against {width:.3f} x {height:.3f} um")
    margins = (core[0] - design.die[0], core[1] - design.die[1], design.die[2] - core[2], design.die[3] - core[3])
    report.check("core ring is the frozen margin", all(abs(m - CORE_MARGIN) < 0.0005 for m in margins),
                 " ".join(f"{m:.3f}" for m in margins) + " um")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Spare cells count, since they take their sites like any other cell.
    used = sum(design.sizes[m][0] * design.sizes[m][1] for m, *_ in design.components.values())
    utilization = used / core_area
    report.check("utilization at placement from the 53% start at RTL freeze",
                 UTILIZATION_FLOOR <= utilization <= UTILIZATION_CEILING, f"{100 * utilization:.1f}%")


def memories(design):
    found = {}
    for name, (master, *_) in design.components.items():
        if master in design.macro_masters:
            match = re.search(r"u_pipe\D*(\d).*u_(dec_line|enc_line|out_buf)(_lo|_hi)?\.", name)
            found[(int(match.group(1)), match.group(2) + (match.group(3) or ""))] = name
    return found


def check_macros(design, report):
    core = design.core()
    middle = (core[1] + core[3]) / 2
    found = memories(design)
    pipes = PIPES[design.name]
    report.check(f"{5 * pipes} register files, five a pipe",
                 len(found) == 5 * pipes and {pipe for pipe, _ in found} == set(range(pipes)), f"{len(found)} found")
    if len(found) != 5 * pipes:
        return
    for pipe in range(pipes):
        boxes = {role: design.box(name) for (p, role), name in found.items() if p == pipe}
        orients = {role: design.components[name][3] for (p, role), name in found.items() if p == pipe}
        if pipe == 0:
            flush = all(abs(box[3] - core[3]) < FLUSH_UM for box in boxes.values())
            half = all(box[1] >= middle for box in boxes.values())
        else:
            flush = all(abs(box[1] - core[1]) < FLUSH_UM for box in boxes.values())
            half = all(box[3] <= middle for box in boxes.values())
        report.check(f"pipe {pipe} register files in the {'north' if pipe == 0 else 'south'} half", half)
        report.check(f"pipe {pipe} register files flush with the core edge", flush)
        for pair in ("dec_line", "enc_line"):
            lo, hi = boxes[pair + "_lo"], boxes[pair + "_hi"]
            facing = orients[pair + "_lo"] in PINS_EAST and orients[pair + "_hi"] not in PINS_EAST
            channel = hi[0] - lo[2]
            report.check(f"pipe {pipe} {pair} pair faces one channel of at least 6 um",
                         facing and channel >= PAIR_CHANNEL_MIN_UM,
                         f"{orients[pair + '_lo']}/{orients[pair + '_hi']}, {channel:.2f} um")
        rret = boxes["enc_line_lo"][0] - boxes["dec_line_hi"][2]
        report.check(f"pipe {pipe} read-return channel between the line stores",
                     RRET_CHANNEL_UM[0] <= rret <= RRET_CHANNEL_UM[1], f"{rret:.2f} um")
        order = boxes["dec_line_lo"][0] < boxes["enc_line_lo"][0] < boxes["out_buf"][0]
        report.check(f"pipe {pipe} decoder, encoder and output buffer from west to east", order)
        report.check(f"pipe {pipe} output buffer faces the logic", orients["out_buf"] not in PINS_EAST)


def check_keepouts(design, report):
    halos = [design.box(name) for name in memories(design).values()]
    intruders = []
    for name, (master, *_) in design.components.items():
        if master in design.macro_masters:
            continue
        x1, y1, x2, y2 = design.box(name)
        reach = HALO_UM - GRID_UM
        for hx1, hy1, hx2, hy2 in halos:
            if x1 < hx2 + reach and x2 > hx1 - reach and y1 < hy2 + reach and y2 > hy1 - reach:
                intruders.append(name)
    report.check("no cell inside a register file's 2 um keep-out", not intruders,
                 f"{len(intruders)} cells, {intruders[:3]}" if intruders else "")


def edge_of(design, x, y):
    distances = {"west": x - design.die[0], "east": design.die[2] - x,
                 "south": y - design.die[1], "north": design.die[3] - y}
    return min(distances, key=distances.get)


# Pin groups by design: the edge, and where given the band along the west or
# east edge as fractions of the die height
PIN_GROUPS = {
    "blit_engine": [
        ("span bits of pipe 0", r"span_(tdata\[(\d|[1-8]\d|9[0-5])\]|tstrb\[(\d|1[01])\])$", "west", (0.5, 1.0)),
        ("span bits of pipe 1", r"span_(tdata\[(9[6-9]|1\d\d)\]|tstrb\[(1[2-9]|2\d)\])$", "west", (0.0, 0.5)),
        ("compressed input", r"cin_", "west", (0.35, 0.65)),
        ("compressed output", r"cout_", "east", (0.35, 0.65)),
    ],
    "blit_engine_1p": [
        ("span input", r"span_", "west", (0.5, 1.0)),
        ("compressed input", r"cin_", "west", (0.1, 0.5)),
        ("compressed output", r"cout_", "east", (0.25, 0.65)),
    ],
}
COMMON_PIN_GROUPS = [
    ("read-return input", r"rret_in_", "north", None),
    ("read-return output", r"rret_out_", "south", None),
    ("ring ports", r"ring_", "east", None),
    ("scan outputs", r"scan_out", "east", None),
    ("clock, reset and scan inputs", r"(clk|rst_n|scan_en|scan_in\[\d+\])$", "west", None),
]


def check_pins(design, report):
    height = design.die[3] - design.die[1]
    for title, pattern, edge, band in PIN_GROUPS[design.name] + COMMON_PIN_GROUPS:
        members = {n: p for n, p in design.pins.items() if re.match(pattern, n)}
        wrong = [n for n, (layer, x, y) in members.items()
                 if edge_of(design, x, y) != edge or layer not in EDGE_LAYERS[edge]
                 or (band and not band[0] <= (y - design.die[1]) / height <= band[1])]
        report.check(f"{title} on the {edge} edge", members and not wrong,
                     f"{len(members)} pins" + (f", {len(wrong)} misplaced such as {wrong[:3]}" if wrong else ""))
    # The read-return bus runs straight from north to south, so both ends of
    # it stand over its column, within 4 um of the stages' regions.
    if PIPES[design.name] == 1:
        for prefix, region in (("rret_in_", "rret_stage_1"), ("rret_out_", "rret_stage_2")):
            box = design.regions.get(region)
            xs = [x for n, (layer, x, y) in design.pins.items() if n.startswith(prefix)]
            report.check(f"{prefix} pins over the read-return column",
                         box is not None and xs and box[0] - 4.0 <= min(xs) and max(xs) <= box[2] + 4.0,
                         f"{min(xs):.2f} to {max(xs):.2f} um, column {box[0]:.2f} to {box[2]:.2f} um"
                         if box and xs else f"no region {region} or no pins")
    wrong_layers = [n for n, (layer, x, y) in design.pins.items()
                    if layer not in EDGE_LAYERS[edge_of(design, x, y)]]
    report.check("supply pins on M9", design.supply_pins and set(design.supply_pins.values()) == {"M9"},
                 ", ".join(f"{n} on {l}" for n, l in design.supply_pins.items()))
    report.check("every pin on its edge's layers", not wrong_layers,
                 f"{len(wrong_layers)} off, such as {wrong_layers[:3]}" if wrong_layers else "")


def read_pin_plan(path):
    plan = {}
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split(",") != ["port", "layer", "x", "y", "width", "height", "side"]:
        raise ValueError(f"{path} has no header row")
    for fields in csv.reader(lines[1:]):
        if len(fields) != 7 or fields[0] in plan or fields[6] not in EDGE_LAYERS:
            raise ValueError(f"{path}: cannot read row {','.join(fields)}")
        plan[fields[0]] = (fields[1], *(float(value) for value in fields[2:6]), fields[6])
    return plan


def check_pin_plan(design, plan_path, report):
    try:
        plan = read_pin_plan(plan_path)
    except (OSError, ValueError) as error:
        report.check("signal pins placed as the pin plan", False, str(error))
        return
    placed = design.pin_shapes
    differences = []
    for name, (layer, x, y, width, height, side) in plan.items():
        shape = placed.get(name)
        if shape is None:
            differences.append(f"{name} missing")
            continue
        if isinstance(shape, str):
            differences.append(f"{name} has {shape}")
            continue
        placed_layer, x1, y1, x2, y2 = shape
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        if placed_layer != layer:
            differences.append(f"{name} on {placed_layer}, planned {layer}")
        if abs(centre[0] - x) > PIN_TOLERANCE_UM or abs(centre[1] - y) > PIN_TOLERANCE_UM:
            differences.append(f"{name} at ({centre[0]:.4f}, {centre[1]:.4f}), planned ({x:.4f}, {y:.4f})")
        if abs(x2 - x1 - width) > GRID_UM / 2 or abs(y2 - y1 - height) > GRID_UM / 2:
            differences.append(f"{name} is {x2 - x1:.3f} x {y2 - y1:.3f} um, planned {width:.3f} x {height:.3f} um")
        if edge_of(design, *centre) != side:
            differences.append(f"{name} on the {edge_of(design, *centre)} edge, planned {side}")
    differences += [f"{name} not in the plan" for name in placed if name not in plan]
    report.check("signal pins placed as the pin plan", not differences,
                 f"{len(plan)} planned, {len(placed)} placed"
                 + (f", {len(differences)} differences: " + "; ".join(differences[:5]) if differences else ""))


def check_chains(design, report):
    loads = defaultdict(list)
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            loads[net].append((instance, pin))
    output_net = {}
    shift_net = {}
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            if pin == "QN":
                output_net[instance] = net
            if pin == "SI":
                shift_net[instance] = net
    # Spare cells (named spare_) are never scan flops, whatever their master.
    scan_flops = {n for n, (m, *_) in design.components.items()
                  if m.startswith("SDFH") and not n.startswith("spare_")}
    port_net = {pin: net for net, terminals in design.nets.items() for instance, pin in terminals if instance == "PIN"}
    visited = set()
    lengths = []
    problems = []
    for chain in range(CORE_CHAINS + 1):
        net = port_net.get(f"scan_in[{chain}]")
        chain_flops = []
        while net is not None:
            following = [i for n in design.through_buffers(net) for i, p in loads[n] if p == "SI" and i in scan_flops]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in visited:
                problems.append(f"chain {chain} loops at {flop}")
                break
            visited.add(flop)
            chain_flops.append(flop)
            net = output_net.get(flop)
        lengths.append(len(chain_flops))
        xs = [design.components[f][1] for f in chain_flops]
        if any(b < a - STITCH_REACH_UM - LEGALIZATION_UM for a, b in zip(xs, xs[1:])):
            problems.append(f"chain {chain} turns west")
        ends = net is not None and ("PIN", f"scan_out[{chain}]") in [
            terminal for n in design.through_buffers(net) for terminal in design.nets[n]]
        if not ends:
            problems.append(f"chain {chain} does not end at scan_out[{chain}]")
    report.check("17 chains from scan_in to scan_out, west to east", not problems, "; ".join(problems[:4]))
    report.check("every scan flop on one chain", visited == scan_flops,
                 f"{len(visited)} of {len(scan_flops)} stitched")
    core = lengths[:CORE_CHAINS]
    report.check("core chains balanced", core and max(core) - min(core) <= 1,
                 f"{min(core)} to {max(core)} flops, ring chain {lengths[-1]}")


def check_settings(design, config, report):
    report.check("signals routed on M2 to M7", config.get("MAX_ROUTING_LAYER") == "M7"
                 and config.get("MIN_ROUTING_LAYER") == "M2")
    report.check("pins on M4 and M6 east and west, M5 and M7 north and south",
                 set(config.get("IO_PLACER_H", "").split()) == {"M4", "M6"}
                 and set(config.get("IO_PLACER_V", "").split()) == {"M5", "M7"})
    (width, height), _ = outline(design, config)
    report.check("outline settings", config.get("BLIT_UTILIZATION") == str(UTILIZATION_TARGET)
                 and config.get("BLIT_ASPECT") == str(ASPECT)
                 and config.get("BLIT_DIE_WIDTH") == f"{width:.3f}"
                 and config.get("BLIT_DIE_HEIGHT") == f"{height:.3f}"
                 and config.get("BLIT_CORE_MARGIN") == str(CORE_MARGIN))
    report.check("settings name the design", config.get("DESIGN_NAME") == design.name,
                 f"{config.get('DESIGN_NAME')} against {design.name} in the DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pin-plan", default=Path(__file__).resolve().parent.parent / "flow" / "pin_plan.csv")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
    lefs += [platform / "lef" / f"fakeregfile_{size}.lef" for size in ("128x64", "64x64")]
    design = Design(args.def_path, lefs)
    if design.name not in PIPES:
        print(f"check_floorplan: {design.name} is no design of this project")
        return 1
    config = read_config(args.config)
    report = Report()
    check_settings(design, config, report)
    check_outline(design, config, report)
    check_macros(design, report)
    check_keepouts(design, report)
    check_pins(design, report)
    check_pin_plan(design, args.pin_plan, report)
    check_chains(design, report)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
