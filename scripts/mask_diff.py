#!/usr/bin/env python3
"""Masks of two GDS files compared layer by layer: the area of the XOR of every drawn layer.

The layers whose XOR is not empty are the masks that a metal-only change
needs cut again. Usage: mask_diff.py START.gds ECO.gds TOP --allowed LAYER/DATATYPE ...
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('start')
    parser.add_argument('eco')
    parser.add_argument('top')
    parser.add_argument('--allowed', nargs='+', required=True, help='layer/datatype pairs that the change may alter')
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.eco):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f'mask_diff: {path} has no cell {args.top}')
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit('mask_diff: no layers read')

    # Deep (hierarchical) regions: the cells' own shapes are compared once,
    # and only the placed wiring and vias flat
    store = db.DeepShapeStore()
    store.threads = 4
    changed = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.cell(args.top).begin_shapes_rec(index), store)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        if not difference.is_empty():
            changed.append(f'{layer}/{datatype}')
            print(f'mask_diff: layer {layer}/{datatype} differs, {difference.count()} polygons, {area:.6f} um2')
    print(f'mask_diff: {len(changed)} of {len(keys)} layers differ: {" ".join(changed) or "none"}')
    others = [pair for pair in changed if pair not in args.allowed]
    if others:
        print(f'mask_diff: FAIL, layers outside {" ".join(args.allowed)} differ: {" ".join(others)}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
