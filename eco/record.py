#!/usr/bin/env python3
"""Record of the release 1.4 ECO: what differs between the start and the ECO layout.

Compares the two DEF files cell by cell and net by net, gives the wire of
each net whose wiring changed, and the metal and via layers in which any
shape differs, which are the masks that a fab would cut again.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict


def sections(path):
    found = {'COMPONENTS': {}, 'NETS': {}}
    current, statement, units = None, [], 1000
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            units = int(words[3])
        if words[0] in found and current is None and len(words) > 1:
            current = words[0]
            continue
        if current and words[:2] == ['END', current]:
            current = None
            continue
        if current is None:
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(';'):
            text = ' '.join(statement)
            match = re.match(r'- (\S+)', text)
            if not match:
                sys.exit(f'record: unread statement in {path}: {text[:80]}')
            found[current][match.group(1).replace('\\', '')] = text
            statement = []
    if not found['COMPONENTS'] or not found['NETS']:
        sys.exit(f'record: {path} has no COMPONENTS or NETS section')
    return found, units


def wiring(text, units, points_out=None):
    """Wire length by metal layer in um, and the layers and vias that the wiring uses"""
    lengths, layers = defaultdict(float), set()
    routing = text.split('+ ROUTED', 1)
    if len(routing) < 2:
        return lengths, layers
    for part in re.split(r'\bNEW\b', routing[1]):
        words = part.replace('(', ' ( ').replace(')', ' ) ').split()
        if not words:
            continue
        layer = words[0]
        layers.add(layer)
        points, index = [], 1
        while index < len(words):
            if words[index] == 'RECT':
                index = words.index(')', index) + 1
            elif words[index] == '(':
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
                index = words.index(')', index) + 1
            else:
                if re.match(r'VIA\d\d', words[index]) or words[index].startswith('via'):
                    layers.add(words[index])
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
        if points_out is not None:
            points_out.extend((x / units, y / units) for x, y in points)
    return lengths, layers


def masks(layers):
    found = set()
    for layer in layers:
        via = re.match(r'VIA(\d)(\d)', layer)
        if via:
            found.update({f'M{via.group(1)}', f'V{via.group(1)}', f'M{via.group(2)}'})
        elif re.match(r'M\d$', layer):
            found.add(layer)
        else:
            found.add(layer)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--plan', required=True)
    parser.add_argument('--start', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--nets', required=True, help='the nets whose pins the ECO changed')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    start, units = sections(args.start)
    eco, _ = sections(args.eco)
    changed = {line.strip() for line in open(args.nets) if line.strip()}

    # Cells
    def cell(text):
        match = re.match(r'- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
        return (match.group(2), match.group(4), match.group(5), match.group(6)) if match else (text.split()[2], None)

    start_cells = {name: cell(text) for name, text in start['COMPONENTS'].items()}
    eco_cells = {name: cell(text) for name, text in eco['COMPONENTS'].items()}
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    resized = sorted(n for n in start_cells.keys() & eco_cells.keys() if start_cells[n][0] != eco_cells[n][0])
    moved = sorted(n for n in start_cells.keys() & eco_cells.keys() if start_cells[n][1:] != eco_cells[n][1:])

    # Nets
    rerouted, layers, nets, points = [], set(), {}, []
    for name in sorted(start['NETS'].keys() | eco['NETS'].keys()):
        old, new = start['NETS'].get(name, ''), eco['NETS'].get(name, '')
        if old == new:
            continue
        rerouted.append(name)
        old_lengths, old_layers = wiring(old, units, points)
        new_lengths, new_layers = wiring(new, units, points)
        layers |= masks(old_layers | new_layers)
        nets[name] = {'new': not old, 'pins_changed': name in changed,
                      'wire_um': round(sum(new_lengths.values()), 2),
                      'start_wire_um': round(sum(old_lengths.values()), 2),
                      'layers': sorted(new_layers)}
    unexpected = sorted(set(rerouted) - changed)

    # DRC windows of the sign-off command's grid (10 um or a little less, over
    # the die) that any changed wire reaches
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', open(args.eco).read(20000))
    x0, y0, x1, y1 = (int(v) / units for v in die.groups())
    columns = math.ceil(round((x1 - x0) / 10.0, 6))
    rows = math.ceil(round((y1 - y0) / 10.0, 6))
    pitch_x, pitch_y = (x1 - x0) / columns, (y1 - y0) / rows
    windows = sorted({min(int((y - y0) // pitch_y), rows - 1) * columns + min(int((x - x0) // pitch_x), columns - 1)
                      for x, y in points})
    boxes = [(x0 + (w % columns) * pitch_x, y0 + (w // columns) * pitch_y) for w in windows]

    record = {
        'cells_added': len(added), 'cells_removed': len(removed), 'cells_resized': len(resized),
        'cells_moved': len(moved), 'nets_rerouted': len(rerouted), 'nets_rerouted_without_pin_change': unexpected,
        'layers_changed': sorted(layers, key=lambda l: (int(l[1:]) if l[1:].isdigit() else 99, l[0])),
        'spares': [{k: c[k] for k in ('function', 'instance', 'master', 'group', 'place_um')} for c in plan['cells']],
        'groups': sorted({c['group'] for c in plan['cells']}, key=lambda g: int(g[1:])),
        'nets': nets,
        'new_wire_um': round(sum(n['wire_um'] for n in nets.values()), 2),
        'drc_windows_touched': windows,
        'drc_window_corners_um': [[round(x, 3), round(y, 3)] for x, y in boxes],
    }
    json.dump(record, open(args.out, 'w'), indent=1)
    print(f"record: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}; "
          f"{len(rerouted)} nets rerouted ({len(unexpected)} without a pin change), "
          f"{record['new_wire_um']} um of wire; layers changed: {' '.join(record['layers_changed'])}")
    if added or removed or resized or moved or unexpected:
        print('record: FAIL, the ECO changed more than the spares and the nets whose pins it changed')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
