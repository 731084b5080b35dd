"""Tile column content for the model tests."""

import numpy as np


def random_pixels(rng, count):
    return [tuple(int(v) for v in p) for p in rng.integers(0, 256, (count, 3))]


def flat_pixels(rng, count):
    colour = tuple(int(v) for v in rng.integers(0, 256, 3))
    return [colour] * count


def noisy_pixels(rng, count, width):
    index = np.arange(count)
    x = index % width
    y = index // width
    base = np.stack([2 * x + y, 255 - x, 64 + y * 3], axis=1).astype(float)
    noisy = base + rng.normal(0, 12, (count, 3))
    return [tuple(int(v) for v in p) for p in np.clip(np.rint(noisy), 0, 255).astype(int)]


def content(kind, rng, geometry):
    if kind == "random":
        return random_pixels(rng, geometry.pixels)
    if kind == "flat":
        return flat_pixels(rng, geometry.pixels)
    return noisy_pixels(rng, geometry.pixels, geometry.width)
