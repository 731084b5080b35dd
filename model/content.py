"""Surface and span content for the test cases, drawn from seeded generators."""

import numpy as np

from .block import SpanPixel
from .stream import COLUMNS


def cut_slice(surface, geometry, rows):
    """Tiles [row][column] of a slice surface of shape (rows x H, 3 x W, 3)."""
    tiles = []
    for row in range(rows):
        line = []
        for column in range(COLUMNS):
            block = surface[row * geometry.height:(row + 1) * geometry.height,
                            column * geometry.width:(column + 1) * geometry.width]
            line.append([tuple(int(v) for v in p) for p in block.reshape(-1, block.shape[-1])])
        tiles.append(line)
    return tiles


def natural_surface(rng, height, width):
    y, x = np.mgrid[0:height, 0:width].astype(float)

    # smooth gradients
    surface = np.empty((height, width, 3))
    for k in range(3):
        phase = rng.uniform(0, 2 * np.pi)
        period = rng.uniform(40, 200)
        surface[..., k] = 128 + 90 * np.sin((x + 0.7 * y) / period * 2 * np.pi + phase)

    # hard-edged shapes
    for _ in range(max(2, width * height // 1500)):
        top = rng.integers(0, height)
        left = rng.integers(0, width)
        size_y = rng.integers(2, max(3, height // 2))
        size_x = rng.integers(3, max(4, width // 4))
        surface[top:top + size_y, left:left + size_x] = rng.integers(0, 256, 3)
    centre_y, centre_x = rng.uniform(0, height), rng.uniform(0, width)
    radius = rng.uniform(4, max(5, min(height, width) / 2))
    disc = (y - centre_y) ** 2 + (x - centre_x) ** 2 < radius ** 2
    surface[disc] = rng.integers(0, 256, 3)

    # light noise everywhere, heavy noise in one band
    surface += rng.normal(0, 4, surface.shape)
    start = int(rng.integers(0, width))
    stop = min(width, start + max(1, width // 8))
    surface[:, start:stop] += rng.normal(0, 40, (height, stop - start, 3))
    return np.clip(np.rint(surface), 0, 255).astype(int)


def noise_surface(rng, height, width):
    return rng.integers(0, 256, (height, width, 3))


def flat_surface(rng, height, width):
    colour = rng.integers(0, 256, 3)
    return np.broadcast_to(colour, (height, width, 3)).copy()


def switched_tiles(rng, geometry, rows, first, second, splits):
    """Each tile column starts with one kind of content and switches at a pixel index."""
    tiles = []
    for row in range(rows):
        line = []
        for _ in range(COLUMNS):
            head = first(rng, 1, geometry.pixels).reshape(-1, 3)
            tail = second(rng, 1, geometry.pixels).reshape(-1, 3)
            split = splits[row % len(splits)]
            pixels = np.concatenate([head[:split], tail[split:]])
            line.append([tuple(int(v) for v in p) for p in pixels])
        tiles.append(line)
    return tiles


def span_tiles(rng, geometry, rows, natural=True, transparent=0.0, opaque=0.0, masked=0.0):
    height = rows * geometry.height
    width = COLUMNS * geometry.width
    if natural:
        colour = natural_surface(rng, height, width)
    else:
        colour = noise_surface(rng, height, width)
    alpha = rng.integers(0, 256, (height, width))
    draw = rng.uniform(size=(height, width))
    alpha[draw < transparent] = 0
    alpha[(draw >= transparent) & (draw < transparent + opaque)] = 255
    strobes = np.where(rng.uniform(size=(height, width)) < masked, 0, 0xF)
    rgba = np.concatenate([colour, alpha[..., None], strobes[..., None]], axis=2)
    return [[[SpanPixel(*p) for p in tile] for tile in line]
            for line in cut_slice(rgba, geometry, rows)]
