#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_models.py  Kit cell models for every threshold flavour
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("models", nargs="+")
parser.add_argument("--from-flavour", default="R")
parser.add_argument("--flavour", action="append", required=True)
parser.add_argument("--clock-to-output", default="0.01")
args = parser.parse_args()

primitive = re.compile(r"^`ifdef[^\n]*\n`else\n`define[^\n]*\nprimitive .*?^endprimitive\n`endif\n", re.S | re.M)
flop_output = re.compile(r"^(\s*buf\s*)(\(\s*QN?\s*,\s*int_fwire_IQN?\s*\)\s*;)", re.M)

primitives = []
modules = []
delayed = 0
for path in args.models:
    text = open(path).read()
    primitives += primitive.findall(text)
    text = primitive.sub("", text)

    # The kit's flops have no delay once the specify blocks are off, so a
    # flop on a later clock leaf would take its neighbour's new value. A
    # small clock-to-output delay keeps the zero-delay clock tree race-free.
    text, count = flop_output.subn(r"\1#(%s) \2" % args.clock_to_output, text)
    delayed += count
    modules.append(text)

if not primitives or not modules:
    sys.exit("cell_models.py: no primitives or cells found")
if delayed == 0:
    sys.exit("cell_models.py: no flop output found to delay")

# The kit ships models of one flavour. The others have the same functions
# under their own suffix.
suffix = f"_ASAP7_75t_{args.from_flavour}"
with open(args.output, "w") as out:
    out.write("".join(dict.fromkeys(primitives)))
    for flavour in args.flavour:
        for text in modules:
            out.write(re.sub(re.escape(suffix) + r"\b", f"_ASAP7_75t_{flavour}", text))
print(f"cell_models.py: {len(args.flavour)} flavours, {delayed} flop outputs delayed by {args.clock_to_output} ns")
