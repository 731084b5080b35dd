#!/usr/bin/env python3
"""Copy of a netlist with one flop fed from its own output, so that no reset reaches it."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--flop", default="u_arbiter.cout_tvalid$_DFFE_PP_",
                    help="flop whose data input is taken from its QN output")
args = parser.parse_args()

text = open(args.netlist).read()
name = re.escape("\\" + args.flop)
pattern = re.compile(r"(SDFHx\d_ASAP7_75t_\w+\s+" + name + r"\s*\((?:[^;]*?))\.D\([^)]*\)", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"unreset_flop: no scan flop {args.flop} in {args.netlist}")
output = re.search(r"\.QN\(([^)]*)\)", match.group(0))
if not output:
    sys.exit(f"unreset_flop: {args.flop} has no QN connection")
cut = text[:match.start()] + match.group(1) + f".D({output.group(1)})" + text[match.end():]
open(args.out, "w").write(cut)
print(f"unreset_flop: {args.flop} toggles from its own output {output.group(1)}")
