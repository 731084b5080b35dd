#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan chain cut at a named flop."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--flop", default="u_arbiter.cout_tdata[0]$_DFFE_PP_",
                    help="scan flop whose shift input is tied low")
args = parser.parse_args()

text = open(args.netlist).read()
name = re.escape("\\" + args.flop)
pattern = re.compile(r"(SDFHx\d_ASAP7_75t_\w+\s+" + name + r"\s*\((?:[^;]*?))\.SI\([^)]*\)", re.S)
broken, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"broken_chain: no scan flop {args.flop} in {args.netlist}")
open(args.out, "w").write(broken)
print(f"broken_chain: shift input of {args.flop} tied low")
