#!/usr/bin/env python3
# ============================================================================
# clock_check.py : clock arrivals by tree part, region and gate
# ============================================================================

import argparse
import math
import os
import statistics
import sys

CORNERS = (("slow", "SS"), ("fast", "FF"))
PARTS = ("root", "upper", "gate_arc", "leaf", "balance", "port_cells", "wire")
PART_NAMES = {"root": "pin and root", "upper": "upper tree", "gate_arc": "clock gate", "leaf": "leaf levels",
              "balance": "balance cells", "port_cells": "port cells", "wire": "wire"}
REGIONS = ("west", "north", "south", "result", "south_edge")
TRUNK_HOPS = 3
COLUMNS = ("pin", "kind", "region", "x", "y", "port", "south_edge", "gate", "arrival") + PARTS + ("stages",)


def fail(message):
    print(f"clock_check: FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: unparsed number {text!r}")
    if math.isnan(value) or math.isinf(value):
        fail(f"{where}: {text!r} is no time")
    return value


# ----------------------------------------------------------------------------
# One corner's table
# ----------------------------------------------------------------------------

def read_table(path):
    if not os.path.isfile(path):
        fail(f"no table {path}")
    rows, helper_mean = {}, None
    with open(path) as table:
        for number_of_line, line in enumerate(table, 1):
            where = f"{path}:{number_of_line}"
            line = line.rstrip("\n")
            if line.startswith("# mean "):
                helper_mean = number(line.split()[2], where)
                continue
            if line.startswith("#") or line.startswith("pin\t") or not line:
                continue
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            for column in ("x", "y", "arrival") + PARTS:
                row[column] = number(row[column], where)
            if row["kind"] not in ("register", "sram"):
                fail(f"{where}: unknown sink kind {row['kind']!r}")
            if row["kind"] == "register" and row["region"] not in REGIONS:
                fail(f"{where}: unknown region {row['region']!r}")
            if abs(sum(row[part] for part in PARTS) - row["arrival"]) > 0.05:
                fail(f"{where}: parts do not add up to the arrival of {row['pin']}")
            row["group"] = "south_edge" if row["port"] != "-" and row["south_edge"] == "1" else row["region"]
            rows[row["pin"]] = row
    if helper_mean is None:
        fail(f"{path}: no mean arrival line")
    if not any(row["kind"] == "register" for row in rows.values()):
        fail(f"{path}: no register clock pin")
    return rows, helper_mean


def read_run(folder):
    run = {}
    for corner, tag in CORNERS:
        rows, helper_mean = read_table(os.path.join(folder, f"{corner}.tsv"))
        registers = {pin: row for pin, row in rows.items() if row["kind"] == "register"}
        mean = statistics.mean(row["arrival"] for row in registers.values())
        if abs(mean - helper_mean) > 0.05:
            fail(f"{folder} {tag}: mean of {len(registers)} registers {mean:.2f} ps, the constraints' mean "
                 f"{helper_mean:.2f} ps")
        run[tag] = {"rows": rows, "registers": registers, "mean": mean}
    if set(run["SS"]["rows"]) != set(run["FF"]["rows"]):
        fail(f"{folder}: the two corners list different clock pins")
    return run


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def spread(values):
    return len(values), statistics.mean(values), min(values), max(values)


def print_table(title, header, lines):
    print()
    print(title)
    widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
    for line in [header] + lines:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))))


def part_means(rows):
    return [f"{statistics.mean(row[part] for row in rows):.1f}" for part in PARTS]


def by_key(run, tag, key, kind="register"):
    groups = {}
    for row in run[tag]["rows"].values():
        if row["kind"] == kind:
            groups.setdefault(row[key], []).append(row)
    return groups


def region_table(run, tag):
    lines = []
    groups = by_key(run, tag, "group")
    for region in REGIONS + ("all",):
        rows = list(run[tag]["registers"].values()) if region == "all" else groups.get(region, [])
        if not rows:
            continue
        count, mean, low, high = spread([row["arrival"] for row in rows])
        lines.append([region, count, f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}"] + part_means(rows))
    header = ["region", "count", "mean", "min", "max"] + [PART_NAMES[part] for part in PARTS]
    print_table(f"Register arrival by region at {tag} (ps)", header, lines)


def gate_table(run, limit):
    lines = []
    slow, fast = by_key(run, "SS", "gate"), by_key(run, "FF", "gate")
    for gate in sorted(slow, key=lambda name: -statistics.mean(row["arrival"] for row in slow[name])):
        line = [gate]
        for groups in (slow, fast):
            count, mean, low, high = spread([row["arrival"] for row in groups[gate]])
            line += [f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}"]
        line.insert(1, count)
        regions = sorted({row["region"] for row in slow[gate]})
        line.append(",".join(regions))
        lines.append(line)
    header = ["gate", "count", "SS mean", "SS min", "SS max", "FF mean", "FF min", "FF max", "regions"]
    shown = lines if limit is None else lines[:limit] + lines[-3:]
    print_table(f"Register arrival by driving clock gate (ps), latest first"
                + ("" if limit is None else f", {limit} latest and 3 earliest of {len(lines)}"), header, shown)


def sram_table(run):
    lines = []
    for tag in ("SS", "FF"):
        rows = [row for row in run[tag]["rows"].values() if row["kind"] == "sram"]
        if not rows:
            continue
        count, mean, low, high = spread([row["arrival"] for row in rows])
        lead = [run[tag]["mean"] - row["arrival"] for row in rows]
        lines.append([tag, count, f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}", f"{min(lead):.1f}", f"{max(lead):.1f}"])
    if lines:
        print_table("SRAM clock pins, apart from the mean (ps)", ["corner", "pins", "mean", "min", "max",
                                                                   "least lead", "most lead"], lines)


def tap_arrivals(run, tag):
    """Arrival at each trunk tap's output, read off the stages of its registers."""
    taps = {}
    for row in run[tag]["rows"].values():
        elapsed = 0.0
        for stage in row["stages"].split():
            fields = stage.split(":")
            if len(fields) < 4:
                fail(f"{tag}: unparsed stage {stage!r} of {row['pin']}")
            name = fields[0]
            elapsed += number(fields[-2], row["pin"])
            if name.startswith("clock_trunk_") and name.rsplit("_", 1)[-1].isdigit():
                region = name[len("clock_trunk_"):].rsplit("_", 1)[0]
                if name == f"clock_trunk_{region}_{TRUNK_HOPS}":
                    taps.setdefault(name, elapsed)
                    break
            elapsed += number(fields[-1], row["pin"])
    return taps


def tap_table(run):
    arrivals = {tag: tap_arrivals(run, tag) for tag in ("SS", "FF")}
    names = sorted(set(arrivals["SS"]) | set(arrivals["FF"]))
    lines = [[name, f"{arrivals['SS'].get(name, float('nan')):.1f}", f"{arrivals['FF'].get(name, float('nan')):.1f}"]
             for name in names]
    print_table("Trunk taps, arrival at the tap cell's output (ps)", ["tap", "SS", "FF"], lines)
    spreads = {}
    for tag in ("SS", "FF"):
        values = list(arrivals[tag].values())
        spreads[tag] = max(values) - min(values) if values else float("inf")
    return names, spreads


def latest(run, tag):
    row = max(run[tag]["registers"].values(), key=lambda row: row["arrival"])
    print()
    print(f"Latest register at {tag}: {row['pin']} at {row['arrival']:.1f} ps, region {row['region']}, "
          f"gate {row['gate']}, {row['arrival'] - run[tag]['mean']:+.1f} ps from the mean")
    print("  stage (cell, master, cell delay, wire after it, ps)")
    for stage in row["stages"].split():
        print("   ", stage.replace(":", "  "))
    return row


def port_offsets(run):
    offsets = {}
    for tag in ("SS", "FF"):
        mean = run[tag]["mean"]
        for pin, row in run[tag]["registers"].items():
            if row["port"] != "-":
                offsets.setdefault(pin, {})[tag] = row["arrival"] - mean
    return offsets


def port_table(run, offsets, window):
    lines = []
    groups = by_key(run, "SS", "group")
    for group in REGIONS:
        pins = [row["pin"] for row in groups.get(group, []) if row["port"] != "-"]
        if not pins:
            continue
        line = [group, len(pins)]
        for tag in ("SS", "FF"):
            values = [offsets[pin][tag] for pin in pins]
            line += [f"{min(values):+.1f}", f"{max(values):+.1f}"]
        line.append(sum(max(abs(value) for value in offsets[pin].values()) > window for pin in pins))
        lines.append(line)
    print_table(f"Port registers from the mean (ps), window {window:g} ps",
                ["group", "registers", "SS min", "SS max", "FF min", "FF max", "over"], lines)
    worst = sorted(offsets.items(), key=lambda item: -max(abs(value) for value in item[1].values()))[:10]
    print_table("Port registers furthest from the mean (ps)", ["register clock pin", "group", "gate", "SS", "FF"],
                [[pin, run["SS"]["rows"][pin]["group"], run["SS"]["rows"][pin]["gate"],
                  f"{values['SS']:+.1f}", f"{values['FF']:+.1f}"] for pin, values in worst])


# ----------------------------------------------------------------------------
# Two runs
# ----------------------------------------------------------------------------

def compare(first, second, names):
    for tag in ("SS", "FF"):
        lines = []
        rows_a, rows_b = first[tag]["registers"], second[tag]["registers"]
        line = ["all", len(rows_a), len(rows_b), f"{first[tag]['mean']:.1f}", f"{second[tag]['mean']:.1f}",
                f"{second[tag]['mean'] - first[tag]['mean']:+.1f}"]
        for part in PARTS:
            line.append(f"{statistics.mean(r[part] for r in rows_b.values()) - statistics.mean(r[part] for r in rows_a.values()):+.1f}")
        lines.append(line)
        groups_a, groups_b = by_key(first, tag, "group"), by_key(second, tag, "group")
        for region in REGIONS:
            a, b = groups_a.get(region, []), groups_b.get(region, [])
            if not a or not b:
                continue
            mean_a, mean_b = statistics.mean(r["arrival"] for r in a), statistics.mean(r["arrival"] for r in b)
            line = [region, len(a), len(b), f"{mean_a:.1f}", f"{mean_b:.1f}", f"{mean_b - mean_a:+.1f}"]
            for part in PARTS:
                line.append(f"{statistics.mean(r[part] for r in b) - statistics.mean(r[part] for r in a):+.1f}")
            lines.append(line)
        header = ["region", f"count {names[0]}", f"count {names[1]}", names[0], names[1], "change"] + \
                 [PART_NAMES[part] for part in PARTS]
        print_table(f"Mean arrival at {tag}, {names[1]} against {names[0]} (ps); parts are changes of their means",
                    header, lines)

        # Share of the change of the mean carried by each gated group
        total = len(rows_b)
        gates_a, gates_b = by_key(first, tag, "gate"), by_key(second, tag, "gate")
        shares = []
        for gate in set(gates_a) | set(gates_b):
            a, b = gates_a.get(gate, []), gates_b.get(gate, [])
            sum_a = sum(r["arrival"] for r in a) / len(rows_a)
            sum_b = sum(r["arrival"] for r in b) / total
            mean_a = statistics.mean(r["arrival"] for r in a) if a else float("nan")
            mean_b = statistics.mean(r["arrival"] for r in b) if b else float("nan")
            shares.append((sum_b - sum_a, gate, len(a), len(b), mean_a, mean_b))
        shares.sort(key=lambda item: -abs(item[0]))
        print_table(f"Gated groups that moved the mean most at {tag} (ps)",
                    ["gate", f"count {names[0]}", f"count {names[1]}", names[0], names[1], "share of change"],
                    [[gate, count_a, count_b, f"{mean_a:.1f}", f"{mean_b:.1f}", f"{share:+.2f}"]
                     for share, gate, count_a, count_b, mean_a, mean_b in shares[:8]])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock arrivals of a routed layout by tree part, region and gate.")
    parser.add_argument("folder", help="folder with slow.tsv and fast.tsv of flow/clock_arrivals.tcl")
    parser.add_argument("--window", type=float, default=5.0, help="largest port register offset from the mean, ps")
    parser.add_argument("--target", type=float, default=5.0, help="port register offset aimed at, reported, ps")
    parser.add_argument("--tap-window", type=float, default=5.0, help="largest spread of the trunk taps, ps")
    parser.add_argument("--gates", type=int, default=None, help="gated groups shown, latest first")
    parser.add_argument("--compare", help="a second folder, compared with the first")
    parser.add_argument("--names", nargs=2, default=None, help="names of the two runs")
    arguments = parser.parse_args()

    run = read_run(arguments.folder)
    if arguments.compare:
        other = read_run(arguments.compare)
        names = arguments.names or [os.path.basename(arguments.folder.rstrip("/")),
                                    os.path.basename(arguments.compare.rstrip("/"))]
        compare(run, other, names)
        return

    for tag in ("SS", "FF"):
        print(f"clock_check: {tag} mean register arrival {run[tag]['mean']:.1f} ps over "
              f"{len(run[tag]['registers'])} registers")
    for tag in ("SS", "FF"):
        region_table(run, tag)
    gate_table(run, arguments.gates)
    sram_table(run)
    for tag in ("SS", "FF"):
        latest(run, tag)
    taps, tap_spreads = tap_table(run)

    offsets = port_offsets(run)
    if not offsets:
        fail(f"{arguments.folder}: no port register")
    if set(offsets) != {pin for pin, row in run["FF"]["registers"].items() if row["port"] != "-"}:
        fail(f"{arguments.folder}: the two corners find different port registers")
    port_table(run, offsets, arguments.window)

    over = {pin: values for pin, values in offsets.items() if max(abs(value) for value in values.values()) > arguments.window}
    pin, values = max(offsets.items(), key=lambda item: max(abs(value) for value in item[1].values()))
    furthest = f"{pin} {values['SS']:+.1f} ps at SS and {values['FF']:+.1f} ps at FF"
    print()
    print(f"clock_check: {len(taps)} trunk taps, spread {tap_spreads['SS']:.1f} ps at SS and "
          f"{tap_spreads['FF']:.1f} ps at FF")
    beyond = [pin for pin, values in offsets.items() if max(abs(value) for value in values.values()) > arguments.target]
    print(f"clock_check: {len(beyond)} of {len(offsets)} port registers more than {arguments.target:g} ps from the "
          f"mean at SS or FF, the target")
    failed = False
    if len(taps) != len(REGIONS) or max(tap_spreads.values()) > arguments.tap_window:
        print(f"clock_check: FAIL trunk taps: {len(taps)} of {len(REGIONS)} found, spread "
              f"{tap_spreads['SS']:.1f} ps at SS and {tap_spreads['FF']:.1f} ps at FF, over {arguments.tap_window:g} ps")
        failed = True
    if over:
        print(f"clock_check: FAIL {furthest} from the mean; {len(over)} of {len(offsets)} port registers lie "
              f"more than {arguments.window:g} ps from it")
        failed = True
    if failed:
        sys.exit(1)
    print(f"clock_check: PASS {len(taps)} trunk taps within {arguments.tap_window:g} ps; {len(offsets)} port registers "
          f"within {arguments.window:g} ps of the mean at SS and FF; furthest {furthest}")

if __name__ == "__main__":
    main()
