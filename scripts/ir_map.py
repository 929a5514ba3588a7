#!/usr/bin/env python3
"""Static drop of one supply net from sign-off's ir check, by place.

Reads NET.voltage.csv of sign-off's ir folder (the voltage at every cell's
supply pin) and prints the worst drop in percent of the supply, the drop per
mW of the workload power, and the worst tiles of the die with the cells that
stand at the peak. Fails on a missing, empty or unparsed table.

    ir_map.py RUN/ir/VDD.voltage.csv --supply 0.7 --power-mw 145.2 [--tile 20]
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

FAMILY = re.compile(r"\\?\[[0-9]+\\?\]|\$_[A-Z0-9_]+$|_[0-9]+_?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--power-mw", type=float, required=True, help="workload power of the run in mW")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--ground", action="store_true", help="the net is a ground (drop is the rise)")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    tiles = defaultdict(list)
    count = 0
    try:
        with open(args.table, newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    volts = float(row["Voltage"])
                    x = float(row["X location"])
                    y = float(row["Y location"])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"ir_map: FAIL {args.table}: unparsed row {row}")
                drop = volts if args.ground else args.supply - volts
                tiles[(int(x // args.tile), int(y // args.tile))].append((drop, row["Instance"], x, y))
                count += 1
    except OSError as error:
        sys.exit(f"ir_map: FAIL {error}")
    if not count:
        sys.exit(f"ir_map: FAIL {args.table}: no rows")

    worst = max(max(entries) for entries in tiles.values())
    percent = 100.0 * worst[0] / args.supply
    print(f"ir_map: worst {1000 * worst[0]:.2f} mV, {percent:.2f}% of {args.supply} V at "
          f"({worst[2]:.1f}, {worst[3]:.1f}) um ({worst[1]}); {percent / args.power_mw * 100:.3f}% per 100 mW "
          f"at {args.power_mw:.1f} mW; {count} pins")
    ranked = sorted(tiles.items(), key=lambda item: -max(item[1])[0])
    print(f"{'tile (um)':<18} {'worst %':>8} {'mean %':>8}  cells at the tile's peak")
    for (tx, ty), entries in ranked[:args.top]:
        entries.sort(reverse=True)
        mean = sum(entry[0] for entry in entries) / len(entries)
        names = defaultdict(int)
        for entry in entries:
            if entry[1].startswith(("FILLER", "TAP", "PHY_")):
                continue
            names[FAMILY.sub("", entry[1]) or entry[1]] += 1
            if sum(names.values()) >= 40:
                break
        common = ", ".join(f"{name} ({number})" for name, number in sorted(names.items(), key=lambda item: -item[1])[:3])
        print(f"{tx * args.tile:>5.0f}-{(tx + 1) * args.tile:<5.0f},{ty * args.tile:>4.0f}   "
              f"{100 * entries[0][0] / args.supply:>8.2f} {100 * mean / args.supply:>8.2f}  {common}")


if __name__ == "__main__":
    main()
