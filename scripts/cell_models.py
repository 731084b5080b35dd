#!/usr/bin/env python3
"""Kit cell models for every threshold flavour that the netlists use."""

import argparse
import re
import sys
from pathlib import Path

FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stdcell", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for name in FILES:
        path = Path(args.stdcell) / name
        if not path.is_file():
            sys.exit(f"cell models: {path} is missing")
        text = path.read_text()
        for match in BLOCK.finditer(text):
            kind, cell = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(cell, match.group(0))

    # The models share their primitives, so each is written once, and every
    # module once per flavour under the flavour's suffix.
    lines = ["`timescale 1ns/1ps", "`celldefine"]
    lines += primitives.values()
    for cell, body in modules.items():
        if not cell.endswith("_ASAP7_75t_R"):
            sys.exit(f"cell models: unexpected module {cell}")
        for flavour in FLAVOURS:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body))
    lines.append("`endcelldefine")

    Path(args.out).write_text("\n\n".join(lines) + "\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
