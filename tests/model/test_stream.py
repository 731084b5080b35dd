import dataclasses

import numpy as np
import pytest

from model.codec import Geometry
from model.constants import MAXGROUP, WORD_BITS
from model.stream import DemandModel, decode_slice, encode_slice, group_sequence

from surfaces import content


def slice_pixels(seed, geometry, rows, kinds=("random", "flat", "noisy")):
    rng = np.random.default_rng(seed)
    return [[content(kinds[(row + column) % len(kinds)], rng, geometry) for column in range(3)]
            for row in range(rows)]


@pytest.mark.parametrize("width,height,rows", [(24, 4, 3), (40, 2, 2), (126, 8, 2),
                                               (127, 16, 1), (128, 8, 2)])
def test_slice_round_trip(width, height, rows):
    geometry = Geometry(width, height)
    code = encode_slice(slice_pixels(width, geometry, rows), geometry, rows)
    assert len(code.words) == 3 * rows * geometry.tile_words
    decoded = decode_slice(code.words, geometry, rows)
    assert not (decoded.tag_errors or decoded.tile_end_errors or decoded.stream_errors)
    assert decoded.pixels == code.recon_rgb
    assert decoded.demands == code.demands


def test_demand_order_bounds_held_bits():
    geometry = Geometry(128, 8)
    rows = 2
    code = encode_slice(slice_pixels(9, geometry, rows), geometry, rows)
    model = DemandModel(geometry)
    for (row, group, column), demand in zip(group_sequence(geometry, rows), code.demands):
        assert model.before_group(column) == demand
        assert model.held[column] <= MAXGROUP - 1 + WORD_BITS
        group_code = code.tiles[row][column].groups[group]
        model.after_group(column, group_code.stream_bits, group == geometry.groups - 1)
    assert model.held == [0, 0, 0]


def test_tlast_on_last_word_of_each_row():
    geometry = Geometry(24, 4)
    rows = 3
    code = encode_slice(slice_pixels(4, geometry, rows), geometry, rows)
    row_words = 3 * geometry.tile_words
    assert [i for i, w in enumerate(code.words) if w.last] == \
        [row_words * (r + 1) - 1 for r in range(rows)]


def test_wrong_column_is_flagged():
    geometry = Geometry(24, 4)
    rows = 2
    code = encode_slice(slice_pixels(6, geometry, rows), geometry, rows)
    words = list(code.words)
    index = 7
    words[index] = dataclasses.replace(words[index], column=(words[index].column + 1) % 3)
    decoded = decode_slice(words, geometry, rows)
    assert decoded.tag_errors == [index]
    # the word is still used as the demanded column's, so the pixels are unchanged
    assert decoded.pixels == code.recon_rgb


def test_wrong_tlast_is_flagged():
    geometry = Geometry(24, 4)
    code = encode_slice(slice_pixels(8, geometry, 1), geometry, 1)
    words = list(code.words)
    words[2] = dataclasses.replace(words[2], last=True)
    assert decode_slice(words, geometry, 1).tile_end_errors == [2]


def test_word_for_disabled_pipe_is_dropped():
    from model.block import PortWord, route_input

    geometry = Geometry(24, 4)
    code = encode_slice(slice_pixels(2, geometry, 1), geometry, 1)
    port = [PortWord(0, w) for w in code.words]
    port.insert(5, PortWord(1, code.words[0]))
    streams, dropped = route_input(port, 1)
    assert dropped == [5]
    assert decode_slice(streams[0], geometry, 1).pixels == code.recon_rgb
