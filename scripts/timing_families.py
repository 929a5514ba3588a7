#!/usr/bin/env python3
"""Setup or hold slack of a sign-off timing run, by unit and register family.

Reads the endpoint table that sign-off's timing check writes for one mode and
corner (timing/MODE/CORNER/sta.tsv in its output folder) and prints the worst
slack, the total negative slack and the failing endpoints, then one row per
unit and register family (the endpoint's register name without bit indices)
with its failing count, its worst slack and the start point of that path.
Port paths (from an input port or to an output port) form families of their
own. A missing or unreadable table, or one without a worst line, fails.

    timing_families.py RUN/timing/func/SS/sta.tsv [--check setup|hold]
                       [--below PS] [--csv FILE] [--label NAME]
"""

import argparse
import csv
import re
import sys

INDEX = re.compile(r"\[[0-9]+\]")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def family(pin):
    """Unit and register family of an endpoint or start point pin."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = SUFFIX.sub("", INDEX.sub("", name))
    unit, _, rest = name.partition(".")
    if not rest:
        return "port", unit
    return unit, rest


def read(path, check):
    rows = []
    worst = None
    kinds = {"setup": ("max", {"setup", "output setup", "recovery"}),
             "hold": ("min", {"hold", "output hold", "removal"})}
    side, wanted = kinds[check]
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"timing_families: FAIL {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1] == side:
                worst = float(fields[2]) * 1000.0
            if fields[0] != "slack" or fields[1] != side or fields[2] not in wanted:
                continue
            if len(fields) < 6:
                sys.exit(f"timing_families: FAIL {path}:{number}: unparsed slack line")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"timing_families: FAIL {path}:{number}: unparsed slack {fields[4]!r}")
            rows.append((slack, fields[5], fields[6] if len(fields) > 6 else ""))
    if worst is None or not rows:
        sys.exit(f"timing_families: FAIL {path}: no {check} slack table")
    return worst, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    parser.add_argument("--below", type=float, default=0.0,
                        help="count endpoints whose slack is below this many ps (default 0)")
    parser.add_argument("--csv", help="write the family rows to this file")
    parser.add_argument("--label", default="", help="name of the run, for the CSV")
    parser.add_argument("--top", type=int, default=30, help="families printed")
    parser.add_argument("--ports", action="store_true",
                        help="print the worst slack of the port paths by interface instead")
    args = parser.parse_args()

    worst, rows = read(args.table, args.check)
    if args.ports:
        interfaces = {}
        for slack, end, start in rows:
            for pin, direction in ((start, "in"), (end, "out")):
                if "/" in pin or "." in pin:
                    continue
                name = pin.split("[")[0]
                prefix = name.split("_")[0] if name.split("_")[0] in ("hint", "patch", "preq", "result") else name
                key = (prefix, direction)
                if key not in interfaces or slack < interfaces[key][0]:
                    interfaces[key] = (slack, start, end)
        if not interfaces:
            sys.exit(f"timing_families: FAIL {args.table}: no port paths")
        print(f"timing_families: {args.check} of port paths by interface")
        for (prefix, direction), (slack, start, end) in sorted(interfaces.items()):
            print(f"{prefix:<14} {direction:<4} {slack:>8.1f}  {start} -> {end}")
        return
    below = [row for row in rows if row[0] < args.below]
    tns = sum(min(row[0], 0.0) for row in rows)
    families = {}
    for slack, end, start in below:
        unit, name = family(end)
        start_unit, _ = family(start)
        if start_unit == "port":
            name = f"{name} (from port)"
        elif unit == "port":
            name = f"{name} (to port)"
        entry = families.setdefault((unit, name), [0, None, "", ""])
        entry[0] += 1
        if entry[1] is None or slack < entry[1]:
            entry[1:] = [slack, start, end]

    print(f"timing_families: {args.check} worst {worst:+.1f} ps, TNS {tns / 1000.0:.2f} ns, "
          f"{sum(1 for row in rows if row[0] < 0)} failing of {len(rows)} endpoints, "
          f"{len(below)} below {args.below:+.1f} ps")
    ordered = sorted(families.items(), key=lambda item: item[1][1])
    print(f"{'unit':<14} {'family':<34} {'count':>6} {'worst':>8}  worst path")
    for (unit, name), (count, slack, start, end) in ordered[:args.top]:
        print(f"{unit:<14} {name:<34} {count:>6} {slack:>8.1f}  {start} -> {end}")
    if len(ordered) > args.top:
        print(f"... {len(ordered) - args.top} more families")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["run", "check", "unit", "family", "endpoints", "worst_ps", "start", "end"])
            for (unit, name), (count, slack, start, end) in ordered:
                writer.writerow([args.label, args.check, unit, name, count, f"{slack:.1f}", start, end])


if __name__ == "__main__":
    main()
