#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a netlist or DEF
# ============================================================================

import argparse
import re
import sys

from layout import read_text

# Taps, fillers and decaps carry no logic, so they count in neither figure.
# Spares are placed LVT cells and count among the cells, never as SLVT.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL     = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SPARE    = re.compile(r"^spare_\d+_\d+_[a-z]+\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="Verilog netlist or DEF")
parser.add_argument("--limit", type=float, required=True, help="percent of cells")
arguments = parser.parse_args()

text = read_text(arguments.layout)
if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
    body = re.search(r"^\s*COMPONENTS\b.*?;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M).group(1)
    cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)
    cells = [(master, name) for name, master in cells]
else:
    cells = re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", text, re.M)

counts = {}
spares = {}
for master, name in cells:
    match = CELL.search(master)
    if match and not PHYSICAL.match(master):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        if SPARE.match(name):
            spares[match.group(1)] = spares.get(match.group(1), 0) + 1

total = sum(counts.values())
if total == 0:
    print("slvt_share: FAIL no standard cells in %s" % arguments.layout)
    sys.exit(1)
share = 100.0 * counts.get("SL", 0) / total
mix = ", ".join("%s %d" % (flavor, counts[flavor]) for flavor in sorted(counts))
spare_mix = ", ".join("%s %d" % (flavor, spares[flavor]) for flavor in sorted(spares)) or "none"
verdict = "PASS" if share <= arguments.limit else "FAIL"
print("slvt_share: %s %.1f%% SLVT of %d cells, %d spares included (limit %.0f%%; %s; spares %s)" % (
    verdict, share, total, sum(spares.values()), arguments.limit, mix, spare_mix))
sys.exit(0 if verdict == "PASS" else 1)
