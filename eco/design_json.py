#!/usr/bin/env python3
"""Write the design description of the patched copy, with its files named from the project's root.

Usage: design_json.py COPY/design.json COPY_PATH > OUT
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_json.py COPY/design.json COPY_PATH")
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(path))

    def moved(names):
        return [f"{prefix}/{name}" for name in names]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc", []))
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench.get("inc", []))
    bench["data"] = moved(bench.get("data", []))
    # The bench reads its cases from the copy
    bench["plusargs"] = [f"{line} +cases={prefix}/tests/cases" for line in bench["plusargs"]]
    design["model"] = f"{prefix}/{design['model']}"
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
