#!/usr/bin/env python3
# ============================================================================
# scan_links.py : scan link delay cells judged by shift-mode hold
# ============================================================================

import argparse
import math
import os
import sys

COLUMNS = ["cell", "master", "endpoint", "startpoint", "delay", "hold", "without", "verdict"]


def fail(message):
    print(f"scan_links: FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: unparsed number {text!r}")
    if math.isnan(value) or math.isinf(value):
        fail(f"{where}: {text!r} is no slack")
    return value


def read_table(path, corner):
    if not os.path.isfile(path):
        fail(f"{path}: no table")
    headers = {}
    cells = {}
    columns = None
    rows = 0
    empty_where = path
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            line = line.rstrip("\n")
            if "rows" in headers:
                fail(f"{where}: a line after the row count")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                if key not in ("corner", "worst_hold", "rows"):
                    fail(f"{where}: unparsed header {line!r}")
                if key == "worst_hold" and value == "inf":
                    # No scan link has a delay cell, so no hold is worst;
                    # taken only where the table holds no row.
                    headers[key] = None
                    empty_where = where
                else:
                    headers[key] = value if key == "corner" else number(value, where)
                continue
            fields = line.split("\t")
            if columns is None:
                if fields != COLUMNS:
                    fail(f"{where}: columns {fields} are not {COLUMNS}")
                columns = fields
                continue
            if len(fields) != len(COLUMNS):
                fail(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            for key in ("delay", "hold", "without"):
                row[key] = number(row[key], where)
            if row["verdict"] not in ("needed", "unneeded"):
                fail(f"{where}: unparsed verdict {row['verdict']!r}")
            if row["cell"] in cells:
                fail(f"{where}: {row['cell']} twice")
            cells[row["cell"]] = row
            rows += 1
    for key in ("corner", "worst_hold", "rows"):
        if key not in headers:
            fail(f"{path}: no {key} line")
    if headers["rows"] != rows:
        fail(f"{path}: {rows} rows, where the table counts {headers['rows']:.0f}")
    if headers["worst_hold"] is None and rows:
        fail(f"{empty_where}: 'inf' is no slack for a table of {rows} rows")
    if headers["corner"] != corner:
        fail(f"{path}: a table of the {headers['corner']} corner, not {corner}")
    return headers, cells


def main():
    parser = argparse.ArgumentParser(description="Scan link delay cells of one run.")
    parser.add_argument("folder", help="folder holding slow.tsv and fast.tsv")
    parser.add_argument("--hold-limit", type=float, required=True, help="shift-mode hold at FF to keep, ps")
    args = parser.parse_args()

    slow_headers, slow = read_table(os.path.join(args.folder, "slow.tsv"), "slow")
    fast_headers, fast = read_table(os.path.join(args.folder, "fast.tsv"), "fast")
    if set(slow) != set(fast):
        fail(f"{args.folder}: the corners' tables hold different cells")

    # The rule is judged at FF; SS is shown, since sign-off reads hold there too.
    unneeded = sorted(name for name, cell in fast.items() if cell["without"] >= args.hold_limit)
    print(f"scan_links: {args.folder}")
    def shown(value):
        return "none" if value is None else f"{value:+.2f} ps"
    print(f"  worst hold of these links {shown(fast_headers['worst_hold'])} at FF,"
          f" {shown(slow_headers['worst_hold'])} at SS")
    print(f"  {'cell':<18} {'master':<20} {'scan input':<44} {'FF delay':>8} {'FF hold':>8} {'without':>8}"
          f" {'SS hold':>8} {'without':>8}")
    for name in sorted(fast, key=lambda name: (fast[name]["without"], name)):
        cell = fast[name]
        print(f"  {name:<18} {cell['master']:<20} {cell['endpoint']:<44} {cell['delay']:>8.2f} {cell['hold']:>+8.2f}"
              f" {cell['without']:>+8.2f} {slow[name]['hold']:>+8.2f} {slow[name]['without']:>+8.2f}")
    print(f"  {len(fast)} delay cells on scan links, {len(unneeded)} not needed for {args.hold_limit:+.1f} ps"
          f" of shift-mode hold at FF")
    if unneeded:
        print(f"scan_links: FAIL {len(unneeded)} scan link delay cells not needed ({', '.join(unneeded[:5])})")
        sys.exit(1)
    print("scan_links: PASS scan link delay cells")


if __name__ == "__main__":
    main()
