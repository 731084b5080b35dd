import numpy as np

from model.combine import blend, combine_pixel, raster_op


def test_blend_is_exact_rounding():
    s, d, a = np.meshgrid(np.arange(256), np.arange(256), np.arange(256), indexing="ij")
    x = s * a + d * (255 - a)
    nearest = (2 * x + 255) // 510
    assert np.array_equal(blend(s, d, a), nearest)
    assert int(x.max()) == 65025


def test_raster_ops_follow_truth_table():
    s, d = np.meshgrid(np.arange(256), np.arange(256), indexing="ij")
    for op in range(16):
        expected = np.zeros_like(s)
        for bit in range(8):
            span_bit = s >> bit & 1
            destination_bit = d >> bit & 1
            expected |= (op >> (2 * span_bit + destination_bit) & 1) << bit
        result = np.broadcast_to(raster_op(op, s, d), s.shape)
        assert np.array_equal(result, expected), f"OP {op:#x}"


def test_named_raster_ops():
    assert raster_op(0xC, 0x5A, 0x33) == 0x5A
    assert raster_op(0xA, 0x5A, 0x33) == 0x33
    assert raster_op(0x6, 0x5A, 0x33) == 0x5A ^ 0x33
    assert raster_op(0x0, 0x5A, 0x33) == 0


def test_masked_pixel_keeps_destination():
    destination = (10, 20, 30)
    for op in (0x0, 0x6, 0xC, 0xF, 0x10):
        assert combine_pixel(op, (200, 100, 50, 255), 0, destination) == destination
    assert combine_pixel(0x10, (200, 100, 50, 255), 0xF, destination) == (200, 100, 50)
    assert combine_pixel(0x10, (200, 100, 50, 0), 0xF, destination) == destination
