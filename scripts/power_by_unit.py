#!/usr/bin/env python3
"""Standard-cell power of the power runs by unit and by class of cell."""

import argparse
import csv
import glob
import json
import os
import re
import sys
import threading
from collections import defaultdict

# Only registers and a few hand-placed cells keep the names of the RTL in the
# flat netlist. Every other cell is charged through the netlist: a clock
# buffer to the tree below the pipe gate or pass-through gate that feeds it,
# a clock gate to the registers it clocks, and a logic, hold or tie cell to
# the one unit whose registers and ports it reads, or, where it reads more
# than one, to the units of the registers that it feeds, split evenly over
# the loads of its output.

RUNS = ("workload", "partial", "idle")
CLASSES = ("clock", "register", "combinational", "hold", "other")

# Units by register name below u_pipe[N].u_slice, first match wins
PIPE_UNITS = [
    (r"u_dec\.u_fifo\.", "input FIFO"),
    (r"u_dec\.u_aligner\.", "bit aligner"),
    (r"u_dec\.u_residual\.", "residual decoder"),
    (r"u_dec\.u_line\.|u_dec_line_(lo|hi)\.", "decoder line window"),
    (r"u_dec\.u_recon\.", "reconstruction"),
    (r"u_dec\.u_colour\.", "decoder colour converter"),
    (r"u_dec\.", "decoder slot control"),
    (r"u_comb\.span_", "span queue"),
    (r"u_comb\.raster_1", "raster op stage"),
    (r"u_comb\.(alpha_1|source_1|dest_1)", "blend operand stage"),
    (r"u_comb\.mix_2", "mix stage (multiply and sum)"),
    (r"u_comb\.", "division stage and combiner control"),
    (r"u_enc\.(u_geometry|convert_)", "encoder intake and converter"),
    (r"u_enc\.u_line_store\.|u_enc_line_(lo|hi)\.", "encoder line store"),
    (r"u_enc\.u_loop\.", "encoder loop"),
    (r"u_enc\.u_residual\.", "residual encoder"),
    (r"u_enc\.u_demand\.", "encoder demand"),
    (r"u_out\.u_packer\.", "packer"),
    (r"u_out\.u_order\.", "output order logic"),
    (r"u_out\.|u_out_buf\.", "output buffer"),
    (r"u_pipe_gate\.", "pipe clock tree"),
]
TOP_UNITS = [
    (r"u_passthrough\.", "pass-through"),
    (r"u_(router|sequencer|arbiter)\.", "ports"),
    (r"u_signature\.", "output signature"),
    (r"u_(ring_node|ring_regs|job|handshake|core_reset|ring_reset)\.", "ring and job control"),
]
PORT_UNITS = [
    (r"rret_", "pass-through"),
    (r"(span|cin|cout)_", "ports"),
    (r"(ring_|rst_n)", "ring and job control"),
    (r"scan_", "scan"),
]
SHARED_ORDER = ["pass-through", "ports", "output signature", "ring and job control", "clock trunk",
                "ring clock tree", "scan", "fill and taps", "unmatched"]
PIPE_ORDER = [label for _, label in PIPE_UNITS]

SCAN_PINS = {"SE", "SI"}
UNMATCHED_SHARE = 0.01
PIPE_NAME = re.compile(r"^u_pipe\[(\d+)\]\.u_slice\.(.*)$")

# The one-pipe top holds the blit engine as u_engine, so its names carry
# that prefix, and the cells that the layout flow adds do not.
ENGINE = "u_engine."


def engine_name(name):
    return name[len(ENGINE):] if name.startswith(ENGINE) else name


def unit_of_name(name):
    name = engine_name(name)
    match = PIPE_NAME.match(name)
    if match:
        for pattern, label in PIPE_UNITS:
            if re.match(pattern, match.group(2)):
                return (label, match.group(1))
        return None
    for pattern, label in TOP_UNITS:
        if re.match(pattern, name):
            return (label, "")
    return None


def unit_of_port(port):
    for pattern, label in PORT_UNITS:
        if re.match(pattern, port):
            return (label, "")
    return ("unmatched", "")


def unescape(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


# Netlist and pin directions

def read_directions(lef_files):
    directions = {}
    macro = pin = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(.*)$", re.S)


def read_netlist(path):
    cells = {}
    ports = {}
    aliases = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule")):
            continue
        alias = ASSIGN.match(statement)
        if alias:
            aliases[unescape(alias.group(2))] = unescape(alias.group(1))
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            for name in declaration.group(3).split(","):
                ports[unescape(name)] = declaration.group(1)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit(f"power_by_unit: unread netlist statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                # A bus lists its bits from the highest down.
                bits = net[1:-1].split(",")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
            elif unescape(net):
                pins[pin] = unescape(net)
        if CONNECTION.sub("", connections).replace(",", "").strip():
            raise SystemExit(f"power_by_unit: unread connections of {name}")
        cells[unescape(name)] = (master, pins)
    return cells, ports, aliases


def port_nets(ports, aliases, nets):
    # Bused ports appear on the cells bit by bit, as name[i].
    result = {}
    for net in nets:
        base = aliases.get(net, net).split("[")[0]
        if base in ports:
            result[net] = ports[base]
    return result


def read_components(path):
    components = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    return components


# Classes of cells

def is_register(master):
    return re.match(r"^(S?DFF|SDF|DHL|DLL|ASYNC)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fakeregfile")


def is_physical(master):
    return re.match(r"^(FILLER|DECAP|TAPCELL)", master) is not None


def class_of(name, master):
    if is_clock_gate(master) or name.startswith("clkbuf_"):
        return "clock"
    if is_register(master):
        return "register"
    if re.match(r"^hold\d+$", name):
        return "hold"
    if master.startswith("TIE") or is_physical(master):
        return "other"
    return "combinational"


# Attribution

class Attribution:
    def __init__(self, cells, ports, aliases, directions):
        self.cells = cells
        self.directions = directions
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            if master not in directions:
                raise SystemExit(f"power_by_unit: no LEF view of {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"power_by_unit: {master} has no pin {pin} ({name})")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.aliases = aliases
        self.port_direction = port_nets(ports, aliases, set(self.drivers) | set(self.loads))
        self.unit = {}
        self.forward_memo = {}
        self.source_memo = {}
        self.rule = {}

    def outputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.directions[master][pin] == "output"]

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master][pin] != "output"]

    def named(self):
        for name, (master, _) in self.cells.items():
            if is_physical(master):
                self.unit[name] = {("fill and taps", ""): 1.0}
                continue
            unit = unit_of_name(name)
            if unit:
                self.unit[name] = {unit: 1.0}
                self.rule[name] = "name"
            elif is_register(master) or "." in name:
                # A named cell of no known unit is shown, not guessed.
                self.unit[name] = {("unmatched", ""): 1.0}
                self.rule[name] = "none"

    def clock_trees(self):
        # Walk down each clock from its port, through buffers and gates.
        self.clock_cells = {}
        self.gated = defaultdict(list)
        for port, label in (("clk", "clock trunk"), ("ring_clk", "ring clock tree")):
            stack = [(port, (label, ""), None)]
            while stack:
                net, tree, gate = stack.pop()
                for name, pin in self.loads.get(net, []):
                    master, _ = self.cells[name]
                    if is_clock_gate(master) and pin == "CLK":
                        below = tree
                        match = re.match(r"^u_pipe\[(\d+)\]\.u_slice\.u_pipe_gate\.", engine_name(name))
                        if match:
                            below = ("pipe clock tree", match.group(1))
                        elif engine_name(name).startswith("u_passthrough."):
                            below = ("pass-through", "")
                        if gate is not None:
                            self.gated[gate].append(name)
                        self.clock_cells[name] = tree
                        for out in self.outputs(name):
                            stack.append((out, below, name))
                    elif name.startswith("clkbuf_") or (class_of(name, master) == "combinational"
                                                       and len(self.inputs(name)) == 1):
                        self.clock_cells[name] = tree
                        for out in self.outputs(name):
                            stack.append((out, tree, gate))
                    elif gate is not None:
                        self.gated[gate].append(name)
        for name, tree in self.clock_cells.items():
            master, _ = self.cells[name]
            if name in self.unit:
                continue
            if is_clock_gate(master):
                continue
            self.unit[name] = {tree: 1.0}
            self.rule[name] = "clock tree"
        # A gate goes with what it clocks; the registers' own units decide.
        for name in self.clock_cells:
            master, _ = self.cells[name]
            if is_clock_gate(master) and name not in self.unit:
                self.unit[name] = self.gate_units(name)
                self.rule[name] = "gated registers"

    def gate_units(self, gate):
        weights = defaultdict(float)
        for sink in self.gated.get(gate, []):
            master, _ = self.cells[sink]
            if is_clock_gate(master):
                for unit, share in self.gate_units(sink).items():
                    weights[unit] += share
            elif sink in self.unit:
                for unit, share in self.unit[sink].items():
                    weights[unit] += share
        return normalise(weights) or {("unmatched", ""): 1.0}

    def sources(self, name):
        # Units of the registers, memories and ports that a cell reads
        if name in self.source_memo:
            return self.source_memo[name]
        self.source_memo[name] = frozenset()
        found = set()
        for pin, net in self.inputs(name):
            driver = self.drivers.get(net)
            if driver is None:
                if self.port_direction.get(net) == "input":
                    found.add(unit_of_port(net))
                continue
            driver_name = driver[0]
            master, _ = self.cells[driver_name]
            if master.startswith("TIE"):
                continue
            if driver_name in self.unit and (is_register(master) or is_macro(master)
                                             or driver_name in self.clock_cells or "." in driver_name):
                found.update(self.unit[driver_name])
            else:
                found.update(self.sources(driver_name))
        result = frozenset(found)
        self.source_memo[name] = result
        return result

    def forward(self, name):
        # Units of what a cell's output feeds, each load pin counted once
        if name in self.forward_memo:
            return self.forward_memo[name]
        self.forward_memo[name] = {}
        weights = defaultdict(float)
        count = 0
        for net in self.outputs(name):
            if self.port_direction.get(net) == "output":
                weights[unit_of_port(self.aliases.get(net, net))] += 1.0
                count += 1
            for load, pin in self.loads.get(net, []):
                master, _ = self.cells[load]
                count += 1
                if is_register(master) and pin in SCAN_PINS:
                    weights[("scan", "")] += 1.0
                elif load in self.unit and (is_register(master) or is_macro(master) or is_clock_gate(master)
                                            or "." in load):
                    for unit, share in self.unit[load].items():
                        weights[unit] += share
                else:
                    for unit, share in self.assign(load).items():
                        weights[unit] += share
        result = normalise(weights)
        self.forward_memo[name] = result
        return result

    def assign(self, name):
        if name in self.unit:
            return self.unit[name]
        sources = self.sources(name)
        if len(sources) == 1:
            result = {next(iter(sources)): 1.0}
            self.rule[name] = "inputs"
        else:
            result = self.forward(name)
            self.rule[name] = "loads"
        if not result:
            result = {("unmatched", ""): 1.0}
            self.rule[name] = "none"
        self.unit[name] = result
        return result

    def run(self):
        self.named()
        self.clock_trees()
        for name in self.cells:
            self.assign(name)


def normalise(weights):
    total = sum(weights.values())
    if total <= 0.0:
        return {}
    return {unit: share / total for unit, share in weights.items()}


# Power reports

GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)


def read_groups(path):
    with open(path) as report:
        groups = {name: [float(value) for value in values] for name, *values in GROUP.findall(report.read())}
    missing = {"Macro", "Pad", "Total"} - set(groups)
    if missing:
        raise SystemExit(f"power_by_unit: no {', '.join(sorted(missing))} line in {path}")
    return groups


def read_cells(path):
    with open(path) as report:
        entries = json.load(report)
    power = {}
    for entry in entries:
        name = re.sub(r"\\(.)", r"\1", entry["name"])
        power[name] = (entry["internal"], entry["switching"], entry["leakage"], entry["total"])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="layout, for the cells of the rows only")
    parser.add_argument("--work", required=True, help="folder of the power reports of the runs")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="CSV of power by run, unit, pipe and class")
    parser.add_argument("--reference", help="CSV of another build's workload run, to set one pipe's share beside")
    args = parser.parse_args()
    reference = read_reference(args.reference) if args.reference else None

    lef_files = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files += glob.glob(os.path.join(args.platform, "lef", "fakeregfile_*.lef"))
    if len(lef_files) < 5:
        raise SystemExit(f"power_by_unit: cell views missing in {args.platform}/lef")
    cells, ports, aliases = read_netlist(args.netlist)
    attribution = Attribution(cells, ports, aliases, read_directions(lef_files))
    attribution.run()

    # Fill and tap cells stand in the layout alone.
    for name, master in read_components(args.layout).items():
        if name not in cells:
            if not is_physical(master):
                raise SystemExit(f"power_by_unit: {name} ({master}) of the layout is not in the netlist")
            cells[name] = (master, {})
            attribution.unit[name] = {("fill and taps", ""): 1.0}
            attribution.rule[name] = "name"

    rows = []
    failed = []
    for run in RUNS:
        groups = read_groups(os.path.join(args.work, f"{run}.power.txt"))
        power = read_cells(os.path.join(args.work, f"{run}.cells.json"))
        missing = set(cells) - set(power)
        if missing:
            raise SystemExit(f"power_by_unit: {len(missing)} cells without power in the {run} run")
        sums = defaultdict(lambda: [0.0] * 4)
        by_rule = defaultdict(float)
        macro = [0.0] * 4
        for name, values in power.items():
            if name not in cells:
                raise SystemExit(f"power_by_unit: {name} of the {run} run is not in the netlist")
            master, _ = cells[name]
            if is_macro(master):
                macro = [a + b for a, b in zip(macro, values)]
                continue
            cell_class = class_of(name, master)
            by_rule[attribution.rule.get(name, "name")] += values[3]
            for (unit, pipe), share in attribution.unit[name].items():
                key = (unit, pipe, cell_class)
                sums[key] = [a + share * b for a, b in zip(sums[key], values)]
        cells_total = sum(values[3] for values in sums.values())
        expected = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        print(f"power_by_unit: {run} run, standard cells {1000 * cells_total:.3f} mW by unit, "
              f"{1000 * expected:.3f} mW in the report; register files {1000 * macro[3]:.3f} mW "
              f"by cell, {1000 * groups['Macro'][3]:.3f} mW in the report")
        print(f"power_by_unit: {run} run, charged by " + ", ".join(
            f"{rule} {1000 * value:.3f} mW" for rule, value in sorted(by_rule.items())))
        if abs(cells_total - expected) > 1e-4 * expected or abs(macro[3] - groups["Macro"][3]) > 1e-4 * groups["Macro"][3]:
            print(f"power_by_unit: the rows of the {run} run do not add up to the report")
            failed.append("sums")
        # A named cell of no unit shows a naming that the rules above miss.
        unmatched = sum(values[3] for (unit, _, _), values in sums.items() if unit == "unmatched")
        if unmatched > UNMATCHED_SHARE * cells_total:
            print(f"power_by_unit: {1000 * unmatched:.3f} mW of the {run} run is charged to no unit")
            failed.append("unmatched")
        for (unit, pipe, cell_class), values in sums.items():
            rows.append([run, unit, pipe, cell_class] + [f"{1000 * value:.6f}" for value in values])

    with open(args.out, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["run", "unit", "pipe", "class", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        writer.writerows(sorted(rows))
    print_tables(rows)
    if reference:
        print_reference(rows, reference, args.reference)
    if failed:
        print(f"CHECK power_by_unit FAIL {','.join(sorted(set(failed)))}")
        return 1
    print(f"CHECK power_by_unit PASS {args.out}")
    return 0


def pipes_of(rows):
    return sorted({row[2] for row in rows if row[2] != ""}, key=int)


def print_tables(rows):
    power = defaultdict(lambda: [0.0] * 4)
    for run, unit, pipe, cell_class, *values in rows:
        for key in ((run, unit, pipe), (run, unit, pipe, cell_class), (run, "class", cell_class), (run, "all")):
            power[key] = [a + float(b) for a, b in zip(power[key], values)]
    pipes = pipes_of(rows)
    order = [(unit, pipe) for pipe in pipes for unit in PIPE_ORDER] + [(unit, "") for unit in SHARED_ORDER]

    # Units side by side
    width = 9 * max(1, len(pipes))
    print()
    print(f"{'total (mW)':40s}" + "".join(f"{run:>{width}s}" for run in RUNS))
    print(f"{'':40s}" + "".join(f"{'pipe ' + pipe:>9s}" for run in RUNS for pipe in pipes))
    for unit in PIPE_ORDER:
        print(f"{unit:40s}" + "".join(f"{power[(run, unit, pipe)][3]:9.3f}" for run in RUNS for pipe in pipes))
    for unit in SHARED_ORDER:
        print(f"{unit:40s}" + "".join(f"{power[(run, unit, '')][3]:{width}.3f}" for run in RUNS))

    # Classes, with the parts of the power
    print()
    print(f"{'class (mW)':16s}" + "".join(f"{run:>36s}" for run in RUNS))
    print(f"{'':16s}" + "".join(f"{'internal':>9s}{'switch':>9s}{'leakage':>9s}{'total':>9s}" for run in RUNS))
    for cell_class in CLASSES + ("all",):
        key = ("class", cell_class) if cell_class != "all" else ("all",)
        print(f"{cell_class:16s}" + "".join(f"{value:9.3f}" for run in RUNS for value in power[(run,) + key]))

    # Units by class, one table a run
    for run in RUNS:
        print()
        print(f"{run + ' run (mW)':40s}{'pipe':>5s}" + "".join(f"{name[:9]:>10s}" for name in CLASSES)
              + "".join(f"{name:>10s}" for name in ("internal", "switching", "leakage", "total")))
        for unit, pipe in order:
            values = power[(run, unit, pipe)]
            print(f"{unit:40s}{pipe:>5s}" + "".join(f"{power[(run, unit, pipe, name)][3]:10.3f}" for name in CLASSES)
                  + "".join(f"{value:10.3f}" for value in values))


# One pipe's share of a reference
# Each pipe unit of the reference counts as the mean over its pipes, and the
# shared part counts whole, so a build with fewer pipes can be set beside it.

def read_reference(path):
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0][:4] != ["run", "unit", "pipe", "class"]:
        raise SystemExit(f"power_by_unit: {path} is no table of power by unit")
    workload = [row for row in rows[1:] if row[0] == "workload"]
    if not workload:
        raise SystemExit(f"power_by_unit: {path} has no workload rows")
    pipes = pipes_of(workload)
    share = defaultdict(float)
    for _, unit, pipe, _, *values in workload:
        share[unit if pipe else ("shared", unit)] += float(values[3]) / (len(pipes) if pipe else 1)
    return share


def print_reference(rows, reference, path):
    power = defaultdict(float)
    pipes = pipes_of(rows)
    for run, unit, pipe, _, *values in rows:
        if run == "workload":
            power[unit if pipe else ("shared", unit)] += float(values[3]) / (len(pipes) if pipe else 1)
    unknown = set(reference) - set(PIPE_ORDER) - {("shared", unit) for unit in SHARED_ORDER}
    if unknown:
        raise SystemExit(f"power_by_unit: units of {path} not known here: {sorted(map(str, unknown))}")
    print()
    print(f"workload run against one pipe's share of {path} (mW, pipe units per pipe, the shared part whole)")
    print(f"{'unit':40s}{'reference':>11s}{'this':>11s}{'ratio':>8s}")
    totals = [0.0, 0.0]
    for key in PIPE_ORDER + [("shared", unit) for unit in SHARED_ORDER]:
        label = key[1] if isinstance(key, tuple) else key
        before, after = reference.get(key, 0.0), power.get(key, 0.0)
        totals = [totals[0] + before, totals[1] + after]
        ratio = f"{after / before:8.2f}" if before > 0.0005 else f"{'':8s}"
        print(f"{label:40s}{before:11.3f}{after:11.3f}{ratio}")
    print(f"{'one pipe and the shared part':40s}{totals[0]:11.3f}{totals[1]:11.3f}{totals[1] / totals[0]:8.2f}")


if __name__ == "__main__":
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    # Deep logic cones recurse far, so the work runs on a thread with a large stack.
    result = []

    def work():
        try:
            result.append(main())
        except SystemExit as stop:
            print(stop)
            print("CHECK power_by_unit FAIL no-run")
            result.append(1)

    worker = threading.Thread(target=work)
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
