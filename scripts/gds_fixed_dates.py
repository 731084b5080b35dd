#!/usr/bin/env python3
"""Set every library and cell date of a GDS stream to one fixed value."""

import argparse
import os
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR, ENDSTR = 0x00, 0x01, 0x04, 0x05, 0x07

# The stream writer stamps the library and every cell with the time of the
# merge, so two runs of the same layout differ in these dates alone. Both the
# modification and the access date are set, as year, month, day, hour,
# minute and second.
FIXED = struct.pack('>12h', *(2000, 1, 1, 0, 0, 0) * 2)


def date_offsets(data):
    """Offsets of the date fields, after a walk over every record"""
    offsets = []
    position = 0
    expected = [HEADER, BGNLIB]
    open_cell = False
    while True:
        if position + 4 > len(data):
            raise ValueError(f'stream ends at byte {position} before ENDLIB')
        length, kind, datatype = struct.unpack_from('>HBB', data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f'record at byte {position} has a bad length {length}')
        if datatype > 6:
            raise ValueError(f'record at byte {position} has an unknown data type {datatype}')
        if expected and kind != expected.pop(0):
            raise ValueError(f'stream does not begin with HEADER and BGNLIB (record 0x{kind:02x} at byte {position})')

        # Cell nesting
        if kind == BGNSTR:
            if open_cell:
                raise ValueError(f'BGNSTR at byte {position} inside a cell')
            open_cell = True
        elif kind == ENDSTR:
            if not open_cell:
                raise ValueError(f'ENDSTR at byte {position} outside a cell')
            open_cell = False

        if kind in (BGNLIB, BGNSTR):
            if length != 4 + len(FIXED):
                raise ValueError(f'date record at byte {position} has length {length}')
            offsets.append(position + 4)
        position += length
        if kind == ENDLIB:
            break

    if open_cell:
        raise ValueError('ENDLIB inside a cell')

    # Writers may pad the last block with zeros
    if any(data[position:]):
        raise ValueError(f'data after ENDLIB at byte {position}')
    return offsets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds')
    parser.add_argument('-o', '--output', help='file to write, the input itself by default')
    args = parser.parse_args()

    with open(args.gds, 'rb') as stream:
        data = bytearray(stream.read())
    try:
        offsets = date_offsets(data)
    except ValueError as error:
        print(f'gds_fixed_dates: {args.gds} is not a complete GDS stream: {error}', file=sys.stderr)
        return 1
    for offset in offsets:
        data[offset:offset + len(FIXED)] = FIXED

    output = args.output or args.gds
    with open(output + '.tmp', 'wb') as stream:
        stream.write(data)
    os.replace(output + '.tmp', output)
    print(f'gds_fixed_dates: {output}, {len(offsets)} dates set to 2000-01-01 00:00:00')
    return 0


if __name__ == '__main__':
    sys.exit(main())
