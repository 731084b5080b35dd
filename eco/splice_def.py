#!/usr/bin/env python3
"""Put the routed wiring of the changed nets into the layout of the connect step.

Every other line of the base DEF stays as it is, so the nets that the ECO did
not touch keep their wires exactly.
"""

import argparse
import re
import sys


def net_entries(path):
    """Net name -> (first line index, last line index) in the NETS section, and the lines."""
    lines = open(path).read().split('\n')
    entries, inside, name, start = {}, False, None, None
    for index, line in enumerate(lines):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*- (\S+)', line)
        if match and name is None:
            name, start = match.group(1), index
        if name is not None and line.rstrip().endswith(';'):
            entries[name] = (start, index)
            name = None
    if not entries:
        sys.exit(f'splice_def: no NETS section in {path}')
    return entries, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    if not changed:
        sys.exit('splice_def: the list of changed nets is empty')
    base, base_lines = net_entries(args.base)
    routed, routed_lines = net_entries(args.routed)
    escaped = {name.replace('\\', ''): name for name in base}
    replacement = {}
    for name in changed:
        key = escaped.get(name)
        if key is None or key not in routed:
            sys.exit(f'splice_def: net {name} is missing from one of the DEF files')
        first, last = routed[key]
        text = routed_lines[first:last + 1]
        if not any('ROUTED' in line for line in text):
            sys.exit(f'splice_def: net {name} has no wiring in {args.routed}')
        replacement[base[key][0]] = (base[key][1], text)

    out, index = [], 0
    while index < len(base_lines):
        if index in replacement:
            last, text = replacement[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(base_lines[index])
            index += 1
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'splice_def: {len(replacement)} nets spliced into {args.out}')


if __name__ == '__main__':
    main()
