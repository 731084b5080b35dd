"""Raster ops and the exact source-over blend of the combiner."""

BLEND = 0x10


def raster_op(op, span, destination):
    result = 0
    if op & 1:
        result |= ~span & ~destination
    if op & 2:
        result |= ~span & destination
    if op & 4:
        result |= span & ~destination
    if op & 8:
        result |= span & destination
    return result & 0xFF


def blend(span, destination, alpha):
    x = span * alpha + destination * (255 - alpha)
    return (x + 128 + ((x + 128) >> 8)) >> 8


def combine_pixel(op, span_pixel, strobes, destination):
    """span_pixel is (R, G, B, A), destination is (R, G, B)."""
    if strobes == 0:
        return destination
    alpha = span_pixel[3]
    if op & BLEND:
        return tuple(blend(span_pixel[k], destination[k], alpha) for k in range(3))
    return tuple(raster_op(op & 0xF, span_pixel[k], destination[k]) for k in range(3))
