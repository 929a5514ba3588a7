#!/usr/bin/env python3
# ============================================================================
# setup_reach.py : setup slack shares by unit at one grade
# ============================================================================

import argparse
import csv
import math
import re
import sys

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
HEADER   = re.compile(r"^(max_delay/setup group \S.*|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|)$")
WORST    = re.compile(r"^setup_reach: worst setup slack (-?[0-9.]+) ps$")
UNIT     = re.compile(r"^\s*mcf_\w+\s+(u_\w+)\s*\(", re.M)
CELL     = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOP      = "top"

# Scan inputs and asynchronous resets are timed, but no functional change
# reaches them through a spare gate, so they are counted apart.
APART    = {"SI": "scan input", "RESETN": "asynchronous reset", "SETN": "asynchronous reset"}


def fail(message):
    print(f"setup_reach: FAIL {message}")
    sys.exit(1)


def read_units(top):
    try:
        text = open(top).read()
    except OSError as error:
        fail(error)
    units = UNIT.findall(text)
    if not units:
        fail(f"{top}: no unit instances")
    return units


def read_worst(log):
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(error)
    for line in lines:
        match = WORST.match(line)
        if match:
            return float(match.group(1))
    fail(f"{log}: no worst setup slack line")


def place(pin, cell, units):
    """Row and kind of one endpoint, or None and the reason it is set apart."""
    if cell == "output":
        return TOP, "output port"
    if "/" not in pin:
        fail(f"endpoint {pin} ({cell}) is a port but not an output")
    instance, name = pin.rsplit("/", 1)
    if "." in instance:
        row = instance.split(".", 1)[0]
        if row not in units:
            fail(f"endpoint {pin} lies outside every unit")
    else:
        row = TOP
    if not CELL.search(cell):
        return row, "SRAM input"
    if cell.startswith("ICG"):
        if name != "ENA":
            fail(f"endpoint {pin} ({cell}) unclassified")
        return row, "clock gate enable"
    if name in APART:
        return None, APART[name]
    if name != "D":
        fail(f"endpoint {pin} ({cell}) unclassified")
    return row, "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="endpoint report of the timing session")
    parser.add_argument("--log", required=True, help="log of the timing session")
    parser.add_argument("--top", required=True, help="top-level RTL, for the unit instances")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--margins", type=float, nargs="+", required=True, help="ps")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    units = read_units(arguments.top)
    worst_session = read_worst(arguments.log)
    try:
        lines = open(arguments.report).read().splitlines()
    except OSError as error:
        fail(error)

    # ------------------------------------------------------------------------
    # Endpoints
    # ------------------------------------------------------------------------

    slacks = {row: [] for row in units + [TOP]}
    kinds = {}
    apart = {}
    worst_all = None
    worst_pin = ""
    for number, line in enumerate(lines, 1):
        match = ENDPOINT.match(line)
        if not match:
            if HEADER.match(line):
                continue
            fail(f"{arguments.report}:{number}: unparsed line: {line[:80]}")
        pin, cell, slack = match.group(1), match.group(2), float(match.group(5))
        if worst_all is None or slack < worst_all:
            worst_all, worst_pin = slack, pin
        row, kind = place(pin, cell, units)
        if row is None:
            apart[kind] = apart.get(kind, 0) + 1
            continue
        slacks[row].append(slack)
        kinds[kind] = kinds.get(kind, 0) + 1

    if worst_all is None:
        fail(f"{arguments.report}: no endpoint")
    if abs(worst_all - worst_session) > 0.001:
        fail(f"report's worst {worst_all:.3f} ps differs from the session's {worst_session:.3f} ps")
    empty = [row for row, values in slacks.items() if not values]
    if empty:
        fail(f"no setup endpoint in {', '.join(empty)}")

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    every = [slack for values in slacks.values() for slack in values]
    rows = [(row, slacks[row]) for row in units + [TOP]] + [("all", every)]
    margins = arguments.margins
    fields = ["grade", "unit", "endpoints"] + [f"share_{margin:g}ps" for margin in margins] + ["worst_ps"]
    table = []
    for row, values in rows:
        # Shares are cut to one decimal, not rounded, so that 100.0 means
        # that every endpoint of the row has the margin.
        shares = [math.floor(1000.0 * sum(slack >= margin for slack in values) / len(values)) / 10.0
                  for margin in margins]
        table.append([arguments.grade, row, len(values)] + [f"{share:.1f}" for share in shares] + [f"{min(values):.1f}"])

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(fields)
        writer.writerows(table)

    counted = ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items()))
    left = ", ".join(f"{count} {kind}s" for kind, count in sorted(apart.items())) or "none"
    print(f"setup_reach: grade {arguments.grade}, worst setup slack {worst_all:+.1f} ps at {worst_pin}")
    print(f"setup_reach: counted {counted}; apart {left}")
    heads = "".join(f"{'>= ' + format(margin, 'g') + ' ps':>10}" for margin in margins)
    print(f"setup_reach: {'unit':<16}{'endpoints':>10}{heads}{'worst':>10}")
    for line in table:
        shares = "".join(f"{share + ' %':>10}" for share in line[3:-1])
        print(f"setup_reach: {line[1]:<16}{line[2]:>10}{shares}{float(line[-1]):>+10.1f}")
    print(f"setup_reach: PASS {len(every)} endpoints in {len(rows) - 1} rows, {arguments.csv}")


if __name__ == "__main__":
    main()
