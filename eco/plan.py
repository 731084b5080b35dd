#!/usr/bin/env python3
"""Plan of the release 1.4 ECO on the routed release 1.3 database.

The nets that the change needs are found in the routed netlist by their
function: the ring domain's logic is simulated on constrained random inputs,
and each needed signal (error bits all zero, start write, not busy, the ID and
ERROR read selects and so on) is written from register names and ports and
matched against every net. The new logic is then given to the nearest free
spare cells of each kind, and the edits are written as a Tcl script for the
layout tool, with a JSON record of the nets, cells and places.
"""

import argparse
import collections
import gzip
import json
import math
import random
import re
import sys
from pathlib import Path

WIDTH = 16384
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ('SDFH', 'DFF', 'ICG', 'fakereg', 'TIE')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L', 'GCLK'}


def fail(message):
    sys.exit(f'eco plan: {message}')


# Netlist and placement

def read_netlist(path):
    text = Path(path).read_text()
    instance_re = re.compile(r'^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', re.S | re.M)
    pin_re = re.compile(r'\.(\w+)\(([^()]*)\)')
    driver, loads, instances = {}, collections.defaultdict(list), {}
    for match in instance_re.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        name = name.lstrip('\\')
        pins = {pin: net.strip().lstrip('\\') for pin, net in pin_re.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not instances:
        fail(f'no instances read from {path}')
    return driver, loads, instances


def read_places(path):
    places = {}
    component_re = re.compile(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)')
    units = 1000
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        match = component_re.match(line)
        if match:
            places[match.group(1).replace('\\', '')] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        fail(f'no placed components in {path}')
    return places


def read_net_layers(path):
    # Highest routing layer of each net's wiring, from the NETS section
    layers, name, inside = {}, None, False
    for line in open(path):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        start = re.match(r'\s*- (\S+)', line)
        if start:
            name = start.group(1).replace('\\', '')
            layers[name] = 0
        for metal in re.findall(r'(?:ROUTED|NEW) M(\d+)', line):
            layers[name] = max(layers[name], int(metal))
    if not layers:
        fail(f'no routed nets in {path}')
    return layers


def read_functions(liberty_dir):
    functions = {}
    files = sorted(Path(liberty_dir).glob('asap7sc7p5t_*_TT_*'))
    if not files:
        fail(f'no typical Liberty files in {liberty_dir}')
    for path in files:
        opener = gzip.open if path.suffix == '.gz' else open
        text = opener(path, 'rt').read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            start = cell.end()
            end = text.find('\n  cell (', start)
            body = text[start:end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block_end = body.find('pin (', pin.end())
                block = body[pin.end():block_end if block_end > 0 else len(body)]
                direction = re.search(r'direction\s*:\s*"?(\w+)', block)
                function = re.search(r'function\s*:\s*"([^"]*)"', block)
                if direction and direction.group(1) == 'output' and function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


# Constrained random simulation

class Simulator:
    def __init__(self, netlist, functions, seed):
        self.driver, self.loads, self.instances = netlist
        self.functions = functions
        self.random = random.Random(seed)
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.code = {}

    def flop(self, register):
        found = [name for name, (master, _) in self.instances.items()
                 if master.startswith(('SDFH', 'DFF')) and (name == register or name.startswith(register + '$'))]
        if len(found) != 1:
            fail(f'register {register} matches {len(found)} flip-flops')
        return found[0]

    def set_register(self, register, value):
        _, pins = self.instances[self.flop(register)]
        self.value[pins['QN']] = ~value & MASK

    def register(self, register):
        _, pins = self.instances[self.flop(register)]
        return ~self.evaluate(pins['QN']) & MASK

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.value[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.instances[name]
            if master.startswith(SEQUENTIAL) or master not in self.functions:
                if master.startswith('TIELO'):
                    self.value[current] = 0
                elif master.startswith('TIEHI'):
                    self.value[current] = MASK
                else:
                    self.value[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.code:
                expression = self.functions[master][pin]
                expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
                self.code[key] = compile(expression, master, 'eval')
            self.value[current] = eval(self.code[key], {}, {p: self.value[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return self.value[net]


def lanes(draws, field, bit=None):
    word = 0
    for index, draw in enumerate(draws):
        value = draw[field]
        if bit is not None:
            value = (value >> bit) & 1
        if value:
            word |= 1 << index
    return word


def invert(word):
    return ~word & MASK


def all_of(*words):
    result = MASK
    for word in words:
        result &= word
    return result


def any_of(*words):
    result = 0
    for word in words:
        result |= word
    return result


def equals(bits, value):
    return all_of(*[bit if (value >> index) & 1 else invert(bit) for index, bit in enumerate(bits)])


def ring_signals(sim, seed):
    # Draws that reach every term: served writes and reads of the used
    # addresses, resets, each handshake state and pending errors
    draw_random = random.Random(seed)
    draws = []
    for _ in range(WIDTH):
        draws.append({
            'valid': draw_random.random() < 0.8,
            'hop': 0 if draw_random.random() < 0.6 else draw_random.randrange(16),
            'cmd': draw_random.choice([1, 1, 2, 2, 0, 3]),
            'addr': draw_random.randrange(16) if draw_random.random() < 0.8 else draw_random.randrange(256),
            'rst': draw_random.random() < 0.2,
            'early': draw_random.random() < 0.2,
            'state': draw_random.randrange(4) if draw_random.random() < 0.5 else 0,
            'ack': draw_random.random() < 0.15,
            'error': draw_random.randrange(32) if draw_random.random() < 0.4 else 0,
        })
    sim.value['ring_in_valid'] = lanes(draws, 'valid')
    for bit in range(2):
        sim.value[f'ring_in_cmd[{bit}]'] = lanes(draws, 'cmd', bit)
    for bit in range(4):
        sim.value[f'ring_in_hop[{bit}]'] = lanes(draws, 'hop', bit)
    for bit in range(8):
        sim.value[f'ring_in_addr[{bit}]'] = lanes(draws, 'addr', bit)
    sim.set_register('u_ring_reset.rst', lanes(draws, 'rst'))
    sim.set_register('u_ring_reset.rst_early', lanes(draws, 'early'))
    for bit in range(2):
        sim.set_register(f'u_ring_regs.state[{bit}]', lanes(draws, 'state', bit))
    sim.set_register('u_ring_regs.u_sync_core_status.q[3]', lanes(draws, 'ack'))
    for bit in range(5):
        sim.set_register(f'u_ring_regs.error[{bit}]', lanes(draws, 'error', bit))

    valid = sim.evaluate('ring_in_valid')
    command = [sim.evaluate(f'ring_in_cmd[{bit}]') for bit in range(2)]
    hop = [sim.evaluate(f'ring_in_hop[{bit}]') for bit in range(4)]
    address = [sim.evaluate(f'ring_in_addr[{bit}]') for bit in range(8)]
    data5 = sim.evaluate('ring_in_data[5]')
    reset = sim.register('u_ring_reset.rst')
    reset_early = sim.register('u_ring_reset.rst_early')
    state = [sim.register(f'u_ring_regs.state[{bit}]') for bit in range(2)]
    acknowledge = sim.register('u_ring_regs.u_sync_core_status.q[3]')
    error = [sim.register(f'u_ring_regs.error[{bit}]') for bit in range(5)]

    read = equals(command, 2)
    addressed = all_of(valid, equals(hop, 0), any_of(equals(command, 1), read))
    register_write = all_of(addressed, invert(any_of(reset, reset_early)), invert(read))
    return {
        'error_zero': invert(any_of(*error)),
        'start_write': all_of(register_write, equals(address, 1), sim.evaluate('ring_in_data[0]')),
        'not_busy': invert(any_of(state[0], state[1], acknowledge)),
        'error_write': all_of(register_write, equals(address, 3)),
        'data5': data5,
        'ring_reset': reset,
        'id_read_n': invert(all_of(addressed, read, equals(address, 0))),
        'read_select': all_of(addressed, read),
        'error_address_n': invert(equals(address, 3)),
    }


# Plan of the change
# Each new cell: kind, function, its pins' nets. Nets named eco_* are new; the
# others are the roles found by function or by structure.
CELLS = [
    ('error_nonzero', 'nand2', {'A': 'error_zero', 'B': 'eco_refused_n', 'Y': 'eco_error_nonzero'}),
    ('error_zero_all', 'inv', {'A': 'eco_error_nonzero', 'Y': 'eco_error_zero'}),
    ('start_idle_n', 'nand2', {'A': 'start_write', 'B': 'not_busy', 'Y': 'eco_start_idle_n'}),
    ('done_clear', 'nand2', {'A': 'done_next', 'B': 'eco_start_idle_n', 'Y': 'eco_done_n'}),
    ('done_next', 'inv', {'A': 'eco_done_n', 'Y': 'eco_done_d'}),
    ('refused_clear_n', 'nand2', {'A': 'error_write', 'B': 'data5', 'Y': 'eco_refused_clear_n'}),
    ('refused_clear', 'inv', {'A': 'eco_refused_clear_n', 'Y': 'eco_refused_clear'}),
    ('refused_hold_set', 'oai22', {'A1': 'eco_refused_n', 'A2': 'eco_refused_clear',
                                   'B1': 'eco_start_idle_n', 'B2': 'eco_error_zero', 'Y': 'eco_refused_keep'}),
    ('refused_keep_n', 'inv', {'A': 'eco_refused_keep', 'Y': 'eco_refused_keep_n'}),
    ('refused_next', 'nor2', {'A': 'ring_reset', 'B': 'eco_refused_keep_n', 'Y': 'eco_refused_next'}),
    ('scan_select_n', 'mux_inv', {'A': 'scan_enable', 'Y': 'eco_scan_enable_n'}),
    ('scan_mux', 'mux_ao22', {'A1': 'scan_enable', 'A2': 'scan_in', 'B1': 'eco_scan_enable_n',
                              'B2': 'eco_refused_next', 'Y': 'eco_refused_d'}),
    ('refused', 'dff', {'CLK': 'ring_clock', 'D': 'eco_refused_d', 'QN': 'eco_refused_n'}),
    ('job_enable_n', 'nand2', {'A': 'job_enable', 'B': 'eco_refused_n', 'Y': 'eco_job_enable_n'}),
    ('job_enable', 'inv', {'A': 'eco_job_enable_n', 'Y': 'eco_job_enable'}),
    ('id_bit0_n', 'nand2', {'A': 'read0_next', 'B': 'id_read_n', 'Y': 'eco_read0_n'}),
    ('id_bit0', 'inv', {'A': 'eco_read0_n', 'Y': 'eco_read0_d'}),
    ('id_bit1_n', 'inv', {'A': 'read1_next', 'Y': 'eco_read1_n'}),
    ('id_bit1', 'nand2', {'A': 'eco_read1_n', 'B': 'id_read_n', 'Y': 'eco_read1_d'}),
    ('error_read5', 'nor2', {'A': 'error_address_n', 'B': 'eco_refused_n', 'Y': 'eco_refused_read'}),
    ('read5_n', 'aoi21', {'A1': 'read_select', 'A2': 'eco_refused_read', 'B': 'read5_next', 'Y': 'eco_read5_n'}),
    ('read5', 'inv', {'A': 'eco_read5_n', 'Y': 'eco_read5_d'}),
]

# Existing pins that move to new nets
MOVES = [
    ('start_gate', 'eco_error_zero'),
    ('job_gate', 'eco_job_enable'),
    ('done_d', 'eco_done_d'),
    ('chain_next', 'eco_refused_n'),
    ('read0_d', 'eco_read0_d'),
    ('read1_d', 'eco_read1_d'),
    ('read5_d', 'eco_read5_d'),
]

INPUT_PINS = {'nand2': 'AB', 'nor2': 'AB', 'inv': 'A', 'mux_inv': 'A', 'buf': 'A',
              'aoi21': ('A1', 'A2', 'B'), 'oai21': ('A1', 'A2', 'B'),
              'aoi22': ('A1', 'A2', 'B1', 'B2'), 'oai22': ('A1', 'A2', 'B1', 'B2'),
              'mux_ao22': ('A1', 'A2', 'B1', 'B2'), 'dff': ('CLK', 'D')}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--pins', required=True, help='the changed pins, whose paths are reported')
    parser.add_argument('--chains', required=True, help="the base layout's stitching report")
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--seed', type=int, default=11)
    parser.add_argument('--top-layer', type=int, default=5,
                        help='highest metal that the ECO routes on; nets wired above it are taken last')
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    driver, loads, instances = netlist
    places = read_places(args.def_file)
    net_layers = read_net_layers(args.def_file)
    sim = Simulator(netlist, read_functions(args.liberty), args.seed)
    wanted = ring_signals(sim, args.seed + 1)

    # Every combinational net's value
    by_value = collections.defaultdict(list)
    for net, (name, _) in driver.items():
        if instances[name][0].startswith(SEQUENTIAL):
            continue
        by_value[sim.evaluate(net)].append(net)

    def place_of(net):
        name, _ = driver[net]
        return places[name]

    roles = {}

    def find(role, near, unique=False):
        matches = [net for net in by_value.get(wanted[role], []) if net in driver]
        if not matches:
            fail(f'no net carries {role}')
        if unique and len(matches) != 1:
            fail(f'{len(matches)} nets carry {role}: {matches[:5]}')
        matches.sort(key=lambda net: (net_layers.get(net, 0) > args.top_layer, math.dist(place_of(net), near), net))
        roles[role] = matches[0]
        return matches[0]

    # Registers and pins by name
    def flop_pins(register):
        return instances[sim.flop(register)][1]

    done = sim.flop('u_ring_regs.done')
    done_pins = flop_pins('u_ring_regs.done')
    centre = places[done]
    error_zero = find('error_zero', centre, unique=True)
    if len(loads[error_zero]) != 1:
        fail(f'the all-zero error net {error_zero} has {len(loads[error_zero])} loads, not one start gate')
    start_gate = loads[error_zero][0]
    gate_pins = instances[start_gate[0]][1]
    gate_place = places[start_gate[0]]
    for role in ('start_write', 'not_busy'):
        net = find(role, gate_place)
        if net not in gate_pins.values():
            fail(f'{role} ({net}) is not an input of the start gate {start_gate[0]}')
    find('error_write', centre)
    find('ring_reset', centre)
    find('data5', centre)

    read_flops = {bit: sim.flop(f'u_ring_node.out_data[{bit}]') for bit in (0, 1, 5)}
    read_centre = tuple(sum(places[f][axis] for f in read_flops.values()) / 3 for axis in (0, 1))
    find('id_read_n', read_centre)
    find('read_select', places[read_flops[5]])
    find('error_address_n', places[read_flops[5]])

    # The clock gate of the job registers' held copy, whose enable is a
    # second copy of the start rule
    gates = set()
    for name, (master, pins_) in instances.items():
        if name.startswith('u_ring_regs.job_') and master.startswith('SDFH'):
            net = pins_['CLK']
            while net in driver and not instances[driver[net][0]][0].startswith('ICG'):
                net = instances[driver[net][0]][1]['A']
            if net not in driver:
                fail(f'the clock of {name} comes from no clock gate')
            gates.add(driver[net][0])
    if len(gates) != 1:
        fail(f'the job registers sit behind {len(gates)} clock gates, not one')
    job_gate = gates.pop()
    roles['job_enable'] = instances[job_gate][1]['ENA']

    roles['done_next'] = done_pins['D']
    roles['ring_clock'] = done_pins['CLK']
    # The scan enable from the nearest ring register's leaf of the enable's
    # tree that lies on the ECO's layers, so that no upper wire moves
    enables = {}
    for name, (master, flop_pins_) in instances.items():
        if name.startswith(('u_ring_regs.', 'u_ring_node.')) and master.startswith('SDFH'):
            enables.setdefault(flop_pins_['SE'], []).append(name)
    enable = min(enables, key=lambda net: (net_layers.get(net, 0) > args.top_layer,
                                           min(math.dist(places[f], centre) for f in enables[net]), net))
    if net_layers.get(enable, 0) > args.top_layer:
        fail(f'every ring scan-enable net is wired above M{args.top_layer}')
    roles['scan_enable'] = enable
    roles['scan_in'] = done_pins['QN']
    chain_loads = [load for load in loads[done_pins['QN']] if load[1] == 'SI']
    if len(chain_loads) != 1:
        fail(f'the scan chain does not go straight on from {done}')
    # The chain that takes the new flop, from its end port
    net, chain, steps = done_pins['QN'], None, 0
    while chain is None and steps < 10000:
        steps += 1
        following = None
        for name, pin in loads[net]:
            master = instances[name][0]
            if name.startswith('scan_out_gate_'):
                chain = int(name.rsplit('_', 1)[1])
            elif pin == 'SI' or (master.startswith(('BUF', 'HB')) and following is None and pin == 'A'):
                following = (name, pin)
        if chain is None:
            if following is None:
                fail(f'the scan chain through {done} has no end')
            master, next_pins = instances[following[0]]
            net = next_pins['QN'] if following[1] == 'SI' else next_pins['Y']
    lines, found = [], 0
    for line in open(args.chains):
        match = re.match(r'Scan chain (\d+): (\d+) flops(.*)', line)
        if match:
            length = int(match.group(2)) + (1 if int(match.group(1)) == chain else 0)
            found += int(match.group(1)) == chain
            lines.append(f'Scan chain {match.group(1)}: {length} flops{match.group(3)}')
    if found != 1:
        fail(f'the stitching report {args.chains} does not name chain {chain} once')
    Path(args.chains_out).write_text('\n'.join(lines) + '\n')

    for bit, flop in read_flops.items():
        roles[f'read{bit}_next'] = instances[flop][1]['D']
    pins = {
        'start_gate': start_gate,
        'job_gate': (job_gate, 'ENA'),
        'done_d': (done, 'D'),
        'chain_next': chain_loads[0],
        'read0_d': (read_flops[0], 'D'),
        'read1_d': (read_flops[1], 'D'),
        'read5_d': (read_flops[5], 'D'),
    }

    # Spares of the routed layout, from their instance names
    spares = {}
    for name, (master, _) in instances.items():
        match = re.match(r'spare_(g\d+)_(\w+)_\d+$', name)
        if match and match.group(2) != 'tielo':
            spares[name] = (match.group(1), match.group(2), master)
    if not spares:
        fail('the layout has no spare cells')

    # Nearest free spare of each kind, the cells nearest to their fixed
    # neighbours first; the scan multiplexer joins the flop's group
    def anchor(cell_pins):
        points = []
        for net in cell_pins.values():
            existing = roles.get(net)
            if existing and existing in driver:
                points.append(place_of(existing))
        for move, net in MOVES:
            if net in cell_pins.values():
                points.append(places[pins[move][0]])
        return points

    used, assignment = set(), {}
    pending = list(CELLS)
    for _ in range(len(CELLS) + 1):
        placed = []
        for cell in pending:
            function, kind, cell_pins = cell
            points = anchor(cell_pins)
            for other, other_name in assignment.items():
                other_pins = next(c[2] for c in CELLS if c[0] == other)
                if set(v for v in other_pins.values() if v.startswith('eco_')) & set(cell_pins.values()):
                    points.append(places[other_name])
            if not points:
                continue
            target = tuple(sum(p[axis] for p in points) / len(points) for axis in (0, 1))
            if kind in ('mux_inv', 'mux_ao22'):
                group = spares[assignment['refused']][0] if 'refused' in assignment else None
                if group is None:
                    continue
                candidates = [n for n, s in spares.items() if s[1] == kind and s[0] == group and n not in used]
            else:
                candidates = [n for n, s in spares.items() if s[1] == kind and n not in used]
            if not candidates:
                fail(f'no free spare {kind} for {function}')
            best = min(candidates, key=lambda n: (math.dist(places[n], target), n))
            assignment[function] = best
            used.add(best)
            placed.append(cell)
        pending = [cell for cell in pending if cell not in placed]
        if not pending:
            break
    if pending:
        fail(f'cells without a place: {[c[0] for c in pending]}')

    # Edits
    lines = ['# Generated by eco/plan.py from the routed netlist; the edits of the release 1.4 ECO']
    record = {'roles': roles, 'cells': [], 'moves': [], 'scan_chain': chain}
    new_nets = sorted({net for _, _, cell_pins in CELLS for net in cell_pins.values() if net.startswith('eco_')})
    for net in new_nets:
        lines.append(f'eco_net {net}')
    for function, kind, cell_pins in CELLS:
        name = assignment[function]
        for pin, net in cell_pins.items():
            lines.append(f'eco_connect {{{name}}} {pin} {{{roles.get(net, net)}}}')
        tied = [pin for pin in INPUT_PINS[kind] if pin not in cell_pins]
        record['cells'].append({'function': function, 'kind': kind, 'instance': name,
                                'master': spares[name][2], 'group': spares[name][0],
                                'place_um': places[name], 'pins': {p: roles.get(n, n) for p, n in cell_pins.items()},
                                'tied_inputs': tied})
    for move, net in MOVES:
        name, pin = pins[move]
        old = instances[name][1][pin]
        lines.append(f'eco_connect {{{name}}} {pin} {{{net}}}')
        record['moves'].append({'pin': f'{name}/{pin}', 'from': old, 'to': net})
    Path(args.tcl).write_text('\n'.join(lines) + '\n')
    Path(args.record).write_text(json.dumps(record, indent=1) + '\n')
    changed_pins = []
    for cell in record['cells']:
        changed_pins.append(cell['instance'] + ('/QN' if cell['kind'] == 'dff' else '/Y'))
        if cell['kind'] == 'dff':
            changed_pins.append(cell['instance'] + '/D')
    changed_pins += [move['pin'] for move in record['moves']]
    Path(args.pins).write_text('\n'.join(changed_pins) + '\n')
    print(f'eco plan: {len(CELLS)} spare cells in groups '
          f'{sorted({spares[n][0] for n in assignment.values()})}, {len(new_nets)} new nets, {len(MOVES)} moved pins')
    for role, net in sorted(roles.items()):
        print(f'  {role:16s} {net}')


if __name__ == '__main__':
    main()
