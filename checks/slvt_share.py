#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|SL|R))\s+\S+\s*\(", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"slvt_share: FAIL {error}")

counts = Counter()
for cell, vt in CELL.findall(text):
    if not PHYSICAL.match(cell):
        counts[vt] += 1
total = sum(counts.values())
if not total:
    sys.exit(f"slvt_share: FAIL no standard cells in {args.netlist}")

share = 100.0 * counts["SL"] / total
print(f"slvt_share: {counts['SL']} of {total} cells are SLVT ({share:.1f}%, limit {LIMIT_PCT:.0f}%), "
      f"LVT {counts['L']}, RVT {counts['R']}")
if share > LIMIT_PCT:
    print("slvt_share: FAIL over the limit")
    sys.exit(1)
