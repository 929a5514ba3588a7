#!/usr/bin/env python3
# ============================================================================
# hold_spare.py : input hold cells that sign-off's hold does not need
# ============================================================================

# Reads the port path tables of one layout, timed on sign-off's extraction
# (make port-paths), and writes the list of input hold cells whose input
# keeps at least the hold limit plus the margin at FF without the cell, as
# the tables reckon it (the worst hold through the cell less its own delay).
# The close stage takes the listed cells out (flow/hold_spare.tcl), and
# sign-off's own hold of the layout so built is the check of the list.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import port_paths  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Input hold cells that the port path tables call unneeded.")
    parser.add_argument("folder", help="folder of make port-paths, holding slow.tsv and fast.tsv")
    parser.add_argument("--hold-limit", type=float, required=True, help="hold at FF to keep without a cell, ps")
    parser.add_argument("--margin", type=float, required=True, help="kept over the limit, ps")
    parser.add_argument("--source", required=True, help="what the tables were timed on, for the header")
    parser.add_argument("--output", required=True, help="list to write")
    args = parser.parse_args()

    run = port_paths.read_run(args.folder, args.hold_limit)
    keep = args.hold_limit + args.margin
    spared = []
    for name in sorted(run["ports"]):
        port = run["ports"][name]
        if port["kind"] != "input" or port["unused"]:
            continue
        for cell in port["cells"]:
            if cell["kind"] == "hold" and cell["without"] >= keep:
                spared.append((cell["name"], cell["master"], name, cell["delay"], cell["without"]))

    with open(args.output, "w") as handle:
        handle.write("# Input hold cells that sign-off's hold does not need, written by make hold-spare\n")
        handle.write(f"# from the port path tables of {args.source}:\n")
        handle.write(f"# each keeps its input at {keep:+.2f} ps or more at FF without it\n")
        handle.write("# cell\tmaster\tport\tdelay_ff_ps\thold_without_ps\n")
        for cell, master, port, delay, without in spared:
            handle.write(f"{cell}\t{master}\t{port}\t{delay:.2f}\t{without:.2f}\n")
    print(f"hold_spare: {len(spared)} input hold cells listed in {args.output} (hold kept at {keep:+.2f} ps)")


if __name__ == "__main__":
    main()
