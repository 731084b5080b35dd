"""Encoder unit vectors from the reference model.

Run from the top of the repository:
    python3 tb/unit/slice_encoder_vectors.py OUTPUT_FOLDER
Each job gets jobN.memh (W, H, ROWS, GROUPS) and groupsN.memh, one slot a line:
column in bits 194:193, tile end in 192, demand in 191, C in 190:184, code in
183:72 and the three combined RGB pixels in 71:0. Pixels of a short last group
that are not real hold random values, which the encoder must replace.
"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.codec import Geometry                                      # noqa: E402
from model.content import (cut_slice, flat_surface, natural_surface,  # noqa: E402
                           noise_surface, switched_tiles)
from model.stream import COLUMNS, encode_slice, group_sequence        # noqa: E402

# name, W, H, rows, content
JOBS = (
    ("natural_w24", 24, 4, 3, "natural"),
    ("noise_w40", 40, 2, 3, "noise"),
    ("switched_w24", 24, 4, 4, "switched"),
    ("natural_w127", 127, 16, 1, "natural"),
    ("noise_w128", 128, 8, 2, "noise"),
    ("natural_w128", 128, 8, 2, "natural"),
    ("flat_w80_h1", 80, 1, 3, "flat"),
    ("natural_w64_h1", 64, 1, 2, "natural"),
)


def content(rng, kind, geometry, rows):
    height = rows * geometry.height
    width = COLUMNS * geometry.width
    if kind == "switched":
        return switched_tiles(rng, geometry, rows, noise_surface, flat_surface, (48, 36, 60, 72))
    surface = {"natural": natural_surface, "noise": noise_surface, "flat": flat_surface}[kind]
    return cut_slice(surface(rng, height, width), geometry, rows)


def group_pixels(rng, tile, geometry, group):
    value = 0
    for j in range(3):
        index = 3 * group + j
        if j < geometry.real_pixels(group):
            red, green, blue = tile[index]
        else:
            red, green, blue = (int(v) for v in rng.integers(0, 256, 3))
        value |= (red | green << 8 | blue << 16) << (24 * j)
    return value


def write_job(folder, number, width, height, rows, kind, rng):
    geometry = Geometry(width, height)
    pixels = content(rng, kind, geometry, rows)
    code = encode_slice(pixels, geometry, rows)
    lines = []
    for slot, (row, group, column) in enumerate(group_sequence(geometry, rows)):
        group_code = code.tiles[row][column].groups[group]
        value = group_pixels(rng, pixels[row][column], geometry, group)
        value |= group_code.bits << 72
        value |= group_code.stream_bits << 184
        value |= int(code.demands[slot]) << 191
        value |= int(group == geometry.groups - 1) << 192
        value |= column << 193
        lines.append(f"{value:050x}")
    (folder / f"job{number}.memh").write_text(
        "\n".join(f"{v:08x}" for v in (width, height, rows, len(lines))) + "\n")
    (folder / f"groups{number}.memh").write_text("\n".join(lines) + "\n")


def main(argv):
    if len(argv) != 1:
        print("usage: slice_encoder_vectors.py OUTPUT_FOLDER", file=sys.stderr)
        return 2
    folder = Path(argv[0])
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(11)
    for number, (name, width, height, rows, kind) in enumerate(JOBS):
        write_job(folder, number, width, height, rows, kind, rng)
        print(f"job{number}: {name}")
    (folder / "jobs.memh").write_text(f"{len(JOBS):08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
