#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Count the cells of a mapped netlist by threshold flavour.")
parser.add_argument("netlist")
parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"cell_count: {error}")

masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", text, flags=re.M)
masters = [name for name in masters if name not in ("module", "input", "output", "wire", "assign")]
flavour = collections.Counter()
for name in masters:
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    flavour[match.group(1) if match else "macro"] += 1

cells = sum(flavour.values())
if cells == 0:
    sys.exit("cell_count: no cell in the netlist")
standard = cells - flavour["macro"]
slvt = 100.0 * flavour["SL"] / standard
flops = sum(1 for name in masters if name.startswith(("DFF", "SDF")))
print(f"cells {cells}")
print(f"macros {flavour['macro']}")
print(f"flip-flops {flops}")
print(f"LVT {flavour['L']}  RVT {flavour['R']}  SLVT {flavour['SL']}")
print(f"SLVT share {slvt:.1f}% of standard cells (limit {args.max_slvt:.0f}%)")
if slvt > args.max_slvt:
    print("FAIL: SLVT share over the limit")
    sys.exit(1)
