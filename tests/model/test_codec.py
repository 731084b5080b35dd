import numpy as np
import pytest

from model.codec import (Geometry, decode_tile_column, encode_tile_column, geometry_legal,
                         quantize, reconstruct, select_qp)
from model.colour import rgb_to_ycocg, ycocg_to_rgb
from model.constants import END_GROUPS, FMAX, MAXBITS, THRESHOLD

from surfaces import content, flat_pixels, random_pixels

SHAPES = [(24, 4), (24, 6), (24, 16), (127, 16), (127, 32), (128, 1), (128, 8), (128, 32)]
KINDS = ["random", "flat", "noisy"]


def coded(kind, width, height, seed=0):
    geometry = Geometry(width, height)
    rng = np.random.default_rng([seed, width, height, KINDS.index(kind)])
    pixels = content(kind, rng, geometry)
    return geometry, pixels, encode_tile_column(pixels, geometry)


@pytest.mark.parametrize("width,height", SHAPES)
@pytest.mark.parametrize("kind", KINDS)
def test_tile_column_is_exactly_eight_bits_a_pixel(kind, width, height):
    geometry, _, tile = coded(kind, width, height)
    assert geometry_legal(width, height, 1, 1)
    assert tile.length == width * height * 8
    assert tile.groups[-1].fullness_after == 0
    assert max(g.fullness_after for g in tile.groups) <= FMAX


@pytest.mark.parametrize("width,height", SHAPES)
@pytest.mark.parametrize("kind", KINDS)
def test_decoder_reads_back_encoder(kind, width, height):
    geometry, _, tile = coded(kind, width, height)
    decoded = decode_tile_column(tile.words(), geometry)
    assert decoded == tile.decoded_rgb(geometry)


def test_lossless_at_low_fullness():
    geometry = Geometry(128, 8)
    pixels = flat_pixels(np.random.default_rng(3), geometry.pixels)
    tile = encode_tile_column(pixels, geometry)
    # the end band raises the QP, but flat content has no residual to lose
    assert all(g.qp == 0 for g in tile.groups[:-END_GROUPS])
    assert tile.groups[-1].qp == 7
    assert tile.decoded_rgb(geometry) == pixels


def test_transform_round_trip():
    rng = np.random.default_rng(11)
    for pixel in random_pixels(rng, 20000) + [(0, 0, 0), (255, 255, 255), (255, 0, 255)]:
        y, co, cg = rgb_to_ycocg(pixel)
        assert 0 <= y <= 255 and -255 <= co <= 255 and -255 <= cg <= 255
        assert ycocg_to_rgb((y, co, cg)) == pixel


def test_white_pixel_clamp():
    assert ycocg_to_rgb((255, 0, 6)) == (252, 255, 252)


def test_thresholds_bound_fullness():
    for qp, threshold in enumerate(THRESHOLD):
        assert threshold == FMAX + 24 - MAXBITS[qp]
    assert select_qp(0, 18) == 0
    assert select_qp(105, 18) == 0
    assert select_qp(106, 18) == 1
    assert select_qp(160, 18) == 7
    assert select_qp(0, 2) == 7
    # falling limit: F_eff = F + 211 - 12 r from 17 groups remaining
    assert select_qp(98, 17) == 0
    assert select_qp(99, 17) == 1
    assert select_qp(0, 5) == 6
    assert select_qp(0, 4) == 7


def test_one_pixel_last_group():
    geometry = Geometry(128, 8)
    assert geometry.real_pixels(geometry.groups - 1) == 1
    for kind in KINDS:
        _, _, tile = coded(kind, 128, 8, seed=5)
        last = tile.groups[-1]
        assert last.qp == 7
        assert last.length == 3
        assert last.padding == 8 - 3 - last.fullness_before
        assert tile.length == geometry.tile_bits


@pytest.mark.parametrize("split_group", [5, 10, 14, 15, 16, 20])
def test_noise_then_flat_ends_empty(split_group):
    geometry = Geometry(24, 4)
    assert geometry_legal(24, 4, 1, 1) and not geometry_legal(24, 2, 1, 1)
    rng = np.random.default_rng(split_group)
    split = 3 * split_group
    pixels = random_pixels(rng, split) + flat_pixels(rng, geometry.pixels - split)
    tile = encode_tile_column(pixels, geometry)
    peak = max(g.fullness_after for g in tile.groups)
    assert peak >= 150
    assert tile.groups[-1].fullness_after == 0
    assert tile.length == geometry.tile_bits
    assert decode_tile_column(tile.words(), geometry) == tile.decoded_rgb(geometry)


def test_quantization_examples():
    assert quantize(5, 1, 0) == 3
    assert quantize(-5, 1, 0) == -2
    assert quantize(-3, 2, 0) == -1
    assert quantize(255, 1, 0) == 127
    assert quantize(-511, 0, 1) == -511
    assert quantize(40, 6, 1) == 1
    assert quantize(200, 7, 0) == 0
    assert reconstruct(250, 127, 1, 0) == 255
    assert reconstruct(-250, -8, 5, 2) == -256


def test_first_groups_bit_exact():
    geometry = Geometry(24, 4)
    pixels = [(130, 128, 128)] + [(128, 128, 128)] * (geometry.pixels - 1)
    tile = encode_tile_column(pixels, geometry)
    first, second = tile.groups[:2]

    # Y same size 0, Co escape to size 3 with 2, 0, 0, Cg one larger with -1, 0, 0
    assert (first.qp, first.sizes, first.length, first.padding) == (0, (0, 3, 1), 23, 1)
    assert first.bits == 0b101000000010001111110

    # Y same, Co to size 0, Cg one smaller
    assert (second.sizes, second.length, second.padding) == ((0, 0, 0), 8, 16)
    assert second.bits == 0b01101110
    assert tile.bits & 0xFFFFFFFFFFFF == first.bits | second.bits << 24
