"""Decoder unit vectors from the reference model.

Run from the top of the repository:
    python3 tb/unit/slice_decoder_vectors.py OUTPUT_FOLDER
Each job gets jobN.memh (W, H, ROWS, slots, words), wordsN.memh with the
slice stream in demand order (tlast in bit 130, column in 129:128, data in
127:0) and pixelsN.memh with the decoded group of every slot (real pixels in
bits 73:72, three RGB pixels in 71:0, pixels that are not real zero).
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
    ("natural_w24", 24, 4, 2, "natural"),
    ("noise_w40", 40, 2, 3, "noise"),
    ("natural_w127", 127, 16, 1, "natural"),
    ("natural_w128", 128, 8, 2, "natural"),
    ("switched_w24", 24, 4, 4, "switched"),
    ("noise_w128", 128, 8, 1, "noise"),
    ("flat_w80_h1", 80, 1, 2, "flat"),
)


def surface(rng, kind, geometry, rows):
    if kind == "switched":
        return switched_tiles(rng, geometry, rows, noise_surface, flat_surface, (40, 30, 66, 90))
    make = {"natural": natural_surface, "noise": noise_surface, "flat": flat_surface}[kind]
    return cut_slice(make(rng, rows * geometry.height, COLUMNS * geometry.width), geometry, rows)


def write_job(folder, number, width, height, rows, kind, rng):
    geometry = Geometry(width, height)
    code = encode_slice(surface(rng, kind, geometry, rows), geometry, rows)
    words = [f"{w.last << 130 | w.column << 128 | w.data:033x}" for w in code.words]
    groups = []
    for row, group, column in group_sequence(geometry, rows):
        real = geometry.real_pixels(group)
        value = real << 72
        for j in range(real):
            red, green, blue = code.recon_rgb[row][column][3 * group + j]
            value |= (red | green << 8 | blue << 16) << (24 * j)
        groups.append(f"{value:019x}")
    fields = (width, height, rows, len(groups), len(words))
    (folder / f"job{number}.memh").write_text("\n".join(f"{v:08x}" for v in fields) + "\n")
    (folder / f"words{number}.memh").write_text("\n".join(words) + "\n")
    (folder / f"pixels{number}.memh").write_text("\n".join(groups) + "\n")


def main(argv):
    if len(argv) != 1:
        print("usage: slice_decoder_vectors.py OUTPUT_FOLDER", file=sys.stderr)
        return 2
    folder = Path(argv[0])
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(23)
    for number, (name, width, height, rows, kind) in enumerate(JOBS):
        write_job(folder, number, width, height, rows, kind, rng)
        print(f"job{number}: {name}")
    (folder / "jobs.memh").write_text(f"{len(JOBS):08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
