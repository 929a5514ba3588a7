#!/usr/bin/env python3
# ============================================================================
# port_paths.py : port path tables merged, summed and compared
# ============================================================================

import argparse
import csv
import math
import os
import sys

COLUMNS = ["kind", "interface", "port", "register", "arrival", "slack", "cells"]
HEADERS = ("corner", "mean_arrival", "worst_setup", "worst_hold", "rows")
PERCENTILES = (0, 10, 50, 90, 100)
BIN = 5.0


def fail(message):
    print(f"port_paths: FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: unparsed number {text!r}")
    if math.isnan(value) or math.isinf(value):
        fail(f"{where}: {text!r} is no slack")
    return value


# ----------------------------------------------------------------------------
# One corner's table
# ----------------------------------------------------------------------------

def read_cells(text, corner, where):
    cells = []
    for entry in filter(None, text.split(",")):
        fields = entry.split(":")
        wanted = 6 if corner == "fast" else 4
        if len(fields) != wanted or fields[0] not in ("hold", "buffer"):
            fail(f"{where}: unparsed cell {entry!r}")
        cell = {"kind": fields[0], "name": fields[1], "master": fields[2],
                "delay": number(fields[3], where)}
        if corner == "fast":
            cell["without"] = number(fields[4], where)
            if fields[5] not in ("needed", "unneeded"):
                fail(f"{where}: unparsed verdict {fields[5]!r}")
            cell["needed"] = fields[5] == "needed"
        cells.append(cell)
    return cells


def read_table(path, corner):
    if not os.path.isfile(path):
        fail(f"{path}: no table")
    headers = {}
    ports = {}
    registers = {}
    columns = None
    rows = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            line = line.rstrip("\n")
            if "rows" in headers:
                fail(f"{where}: a line after the row count")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                if key not in HEADERS:
                    fail(f"{where}: unparsed header {line!r}")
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
            rows += 1
            row = dict(zip(COLUMNS, fields))
            if row["kind"] == "register":
                registers[row["register"]] = {"interfaces": row["interface"].split("+"),
                                              "arrival": number(row["arrival"], where)}
            elif row["kind"] in ("input", "output"):
                if row["port"] in ports:
                    fail(f"{where}: {row['port']} twice")
                if row["slack"] == "unused":
                    row["unused"] = True
                else:
                    row["unused"] = False
                    row["slack"] = number(row["slack"], where)
                    row["arrival"] = number(row["arrival"], where)
                    row["cells"] = read_cells(row["cells"], corner, where)
                ports[row["port"]] = row
            else:
                fail(f"{where}: unknown kind {row['kind']!r}")
    missing = [key for key in HEADERS if key not in headers]
    if missing:
        fail(f"{path}: no {', '.join(missing)} line")
    if headers["rows"] != rows:
        fail(f"{path}: {rows} rows, where the table counts {headers['rows']:.0f}")
    if headers["corner"] != corner:
        fail(f"{path}: a table of the {headers['corner']} corner, not {corner}")
    if not ports or not registers:
        fail(f"{path}: no port or no register rows")
    return headers, ports, registers


# ----------------------------------------------------------------------------
# A run: both corners merged
# ----------------------------------------------------------------------------

def read_run(folder, hold_limit):
    slow_headers, slow_ports, slow_registers = read_table(os.path.join(folder, "slow.tsv"), "slow")
    fast_headers, fast_ports, fast_registers = read_table(os.path.join(folder, "fast.tsv"), "fast")
    if set(slow_ports) != set(fast_ports):
        fail(f"{folder}: the corners' tables hold different ports")
    if set(slow_registers) != set(fast_registers):
        fail(f"{folder}: the corners' tables hold different port registers")

    ports = {}
    for name, slow in slow_ports.items():
        fast = fast_ports[name]
        if slow["unused"] != fast["unused"] or slow["kind"] != fast["kind"]:
            fail(f"{folder}: {name} differs in kind between the corners")
        port = {"kind": slow["kind"], "interface": slow["interface"], "port": name,
                "unused": slow["unused"]}
        if not slow["unused"]:
            slow_delays = {cell["name"]: cell["delay"] for cell in slow["cells"]}
            cells = []
            for cell in fast["cells"]:
                needed = cell["needed"] if hold_limit is None else cell["without"] < hold_limit
                cells.append(dict(cell, needed=needed, slow_delay=slow_delays.get(cell["name"])))
            port.update(setup=slow["slack"], setup_register=slow["register"], setup_arrival=slow["arrival"],
                        hold=fast["slack"], hold_register=fast["register"], hold_arrival=fast["arrival"],
                        cells=cells, removable=removable(cells, hold_limit))
        ports[name] = port

    registers = {name: {"interfaces": slow_registers[name]["interfaces"],
                        "slow": slow_registers[name]["arrival"],
                        "fast": fast_registers[name]["arrival"]} for name in slow_registers}
    return {"folder": folder, "slow": slow_headers, "fast": fast_headers, "ports": ports,
            "registers": registers, "hold_limit": hold_limit}


# Hold cells that can go together, smallest first, as if all stood on one
# path: exact for an input with one endpoint, and short of the truth where
# cells stand on different branches.
def removable(cells, hold_limit):
    if hold_limit is None:
        return None
    taken = 0.0
    count = 0
    for cell in sorted((cell for cell in cells if cell["kind"] == "hold"), key=lambda cell: cell["delay"]):
        if cell["without"] - taken >= hold_limit:
            taken += cell["delay"]
            count += 1
    return count


def write_csv(run, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "interface", "port", "register_ss", "register_ff", "setup_ss_ps", "hold_ff_ps",
                         "arrival_ss_ps", "arrival_ff_ps", "hold_cells", "unneeded_hold_cells",
                         "removable_hold_cells", "buffers", "unneeded_buffers", "cells"])
        for name in sorted(run["ports"]):
            port = run["ports"][name]
            if port["unused"]:
                writer.writerow([port["kind"], port["interface"], name, "", "", "unused", "unused",
                                 "", "", "", "", "", "", "", ""])
                continue
            cells = port["cells"]
            detail = ";".join(
                f"{cell['kind']}:{cell['name']}:{cell['master']}:{cell['delay']:.2f}:"
                f"{'' if cell['slow_delay'] is None else format(cell['slow_delay'], '.2f')}:"
                f"{cell['without']:.2f}:{'needed' if cell['needed'] else 'unneeded'}" for cell in cells)
            counts = cell_counts(cells)
            writer.writerow([port["kind"], port["interface"], name, port["setup_register"], port["hold_register"],
                             f"{port['setup']:.2f}", f"{port['hold']:.2f}",
                             f"{port['setup_arrival']:.2f}", f"{port['hold_arrival']:.2f}",
                             counts["hold"], counts["unneeded_hold"],
                             "" if port["removable"] is None else port["removable"],
                             counts["buffer"], counts["unneeded_buffer"], detail])
        for name in sorted(run["registers"]):
            register = run["registers"][name]
            writer.writerow(["register", "+".join(register["interfaces"]), "", name, name, "", "",
                             f"{register['slow']:.2f}", f"{register['fast']:.2f}", "", "", "", "", "", ""])


def cell_counts(cells):
    counts = {"hold": 0, "unneeded_hold": 0, "buffer": 0, "unneeded_buffer": 0}
    for cell in cells:
        counts[cell["kind"]] += 1
        if not cell["needed"]:
            counts["unneeded_" + cell["kind"]] += 1
    return counts


# ----------------------------------------------------------------------------
# Summary of a run
# ----------------------------------------------------------------------------

def interfaces_of(run):
    names = {port["interface"] for port in run["ports"].values()}
    for register in run["registers"].values():
        names.update(register["interfaces"])
    return sorted(names)


def worst(values):
    values = list(values)
    return min(values) if values else None


def show(value, digits=1):
    return "-" if value is None else f"{value:+.{digits}f}"


def summary(run, label):
    print(f"port_paths: {label} ({run['folder']})")
    print(f"  mean clock arrival {run['slow']['mean_arrival']:.1f} ps at SS, {run['fast']['mean_arrival']:.1f} ps at FF;"
          f" whole design setup {run['slow']['worst_setup']:+.2f} ps at SS, hold {run['fast']['worst_hold']:+.2f} ps at FF")
    print(f"  {'interface':<9} {'in':>4} {'out':>4} {'unused':>6} {'in setup':>9} {'out setup':>9} "
          f"{'in hold':>8} {'out hold':>8} {'hold cells':>16} {'buffers':>8} {'regs':>5} "
          f"{'SS min..max':>15} {'FF min..max':>15}")
    totals = cell_counts([])
    totals["removable"] = 0
    for name in interfaces_of(run):
        ports = [port for port in run["ports"].values() if port["interface"] == name]
        used = [port for port in ports if not port["unused"]]
        inputs = [port for port in used if port["kind"] == "input"]
        outputs = [port for port in used if port["kind"] == "output"]
        counts = cell_counts([cell for port in inputs for cell in port["cells"]])
        counts["removable"] = sum(port["removable"] or 0 for port in inputs)
        for key in totals:
            totals[key] += counts[key]
        together = "-" if inputs and inputs[0]["removable"] is None else counts["removable"]
        registers = [register for register in run["registers"].values() if name in register["interfaces"]]
        spread = {}
        for corner in ("slow", "fast"):
            values = [register[corner] for register in registers]
            spread[corner] = f"{min(values):+.1f}..{max(values):+.1f}" if values else "-"
        print(f"  {name:<9} {len(inputs):>4} {len(outputs):>4} {len(ports) - len(used):>6} "
              f"{show(worst(p['setup'] for p in inputs)):>9} {show(worst(p['setup'] for p in outputs)):>9} "
              f"{show(worst(p['hold'] for p in inputs)):>8} {show(worst(p['hold'] for p in outputs)):>8} "
              f"{counts['hold']:>5}/{counts['unneeded_hold']:>4}/{together:<5} "
              f"{counts['buffer']:>3}/{counts['unneeded_buffer']:<4} "
              f"{len(registers):>5} {spread['slow']:>15} {spread['fast']:>15}")
    print("  hold cells on inputs: all, not needed one at a time, removable together;"
          " other single-load buffers: all, not needed; regs: port registers, arrival from the mean in ps")
    for corner, tag in (("slow", "SS"), ("fast", "FF")):
        values = [register[corner] for register in run["registers"].values()]
        print(f"  port registers at {tag}: {len(values)}, {min(values):+.1f} to {max(values):+.1f} ps from the mean,"
              f" widest {max(abs(value) for value in values):.1f} ps")
    used = [port for port in run["ports"].values() if not port["unused"]]
    print(f"  port paths: setup {min(p['setup'] for p in used):+.2f} ps at SS, hold {min(p['hold'] for p in used):+.2f} ps"
          f" at FF; on inputs {totals['hold']} hold cells, {totals['unneeded_hold']} not needed one at a time"
          f"{'' if run['hold_limit'] is None else ', ' + str(totals['removable']) + ' removable together'},"
          f" and {totals['buffer']} other single-load buffers, {totals['unneeded_buffer']} not needed")
    return totals["unneeded_hold"]


# ----------------------------------------------------------------------------
# Two runs compared
# ----------------------------------------------------------------------------

def percentile(values, share):
    ordered = sorted(values)
    place = (len(ordered) - 1) * share / 100.0
    low = math.floor(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def histogram(values, indent):
    first = math.floor(min(values) / BIN)
    last = math.floor(max(values) / BIN)
    counts = {index: 0 for index in range(first, last + 1)}
    for value in values:
        counts[math.floor(value / BIN)] += 1
    largest = max(counts.values())
    for index, count in counts.items():
        bar = "#" * max(1 if count else 0, round(40.0 * count / largest))
        print(f"{indent}{index * BIN:+6.0f} to {(index + 1) * BIN:+4.0f} ps {count:>5} {bar}")


def compare(first, second, labels, limit):
    names = sorted({port["interface"] for port in first["ports"].values() if port["kind"] == "input"})
    pairs = {name: [] for name in names}
    for port_name, port in first["ports"].items():
        other = second["ports"][port_name]
        if port["kind"] == "input" and not port["unused"] and not other["unused"]:
            pairs[port["interface"]].append((port["setup"], other["setup"]))

    print(f"port_paths: input setup at SS, {labels[1]} less {labels[0]}")
    print(f"  {'interface':<9} {labels[0][:10]:>10} {labels[1][:10]:>10} {'change':>7}   "
          + " ".join(f"{'p' + str(share):>6}" for share in PERCENTILES))
    missed = []
    for name in names:
        if not pairs[name]:
            continue
        before = min(pair[0] for pair in pairs[name])
        after = min(pair[1] for pair in pairs[name])
        change = after - before
        differences = [pair[1] - pair[0] for pair in pairs[name]]
        print(f"  {name:<9} {before:>+10.1f} {after:>+10.1f} {change:>+7.1f}   "
              + " ".join(f"{percentile(differences, share):>+6.1f}" for share in PERCENTILES))
        if limit is not None and abs(change) > limit:
            missed.append(f"{name} input setup moved {change:+.1f} ps")

    for name in names:
        if pairs[name]:
            print(f"  {name}: {len(pairs[name])} inputs by 5 ps bins")
            histogram([pair[1] - pair[0] for pair in pairs[name]], "    ")
    return missed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Port path tables of one or two runs.")
    parser.add_argument("runs", nargs="+", help="folders holding slow.tsv and fast.tsv")
    parser.add_argument("--labels", nargs="+", help="names of the runs")
    parser.add_argument("--csv", nargs="+", help="merged table of each run")
    parser.add_argument("--limit", type=float, help="largest change of an interface's worst input setup, ps")
    parser.add_argument("--hold-limit", type=float, help="hold slack at FF that a hold cell's removal must keep, ps")
    args = parser.parse_args()

    if len(args.runs) > 2:
        fail("one or two runs")
    labels = args.labels or [os.path.basename(os.path.normpath(run)) for run in args.runs]
    if len(labels) != len(args.runs) or (args.csv and len(args.csv) != len(args.runs)):
        fail("one label and one CSV a run")
    if args.limit is not None and len(args.runs) != 2:
        fail("--limit compares two runs")

    runs = [read_run(folder, args.hold_limit) for folder in args.runs]
    if len(runs) == 2 and set(runs[0]["ports"]) != set(runs[1]["ports"]):
        fail("the two runs hold different ports")
    for index, run in enumerate(runs):
        if args.csv:
            write_csv(run, args.csv[index])

    missed = []
    for run, label in zip(runs, labels):
        unneeded = summary(run, label)
        if args.hold_limit is not None and unneeded:
            missed.append(f"{label} keeps {unneeded} hold cells on inputs not needed for {args.hold_limit:+.1f} ps of hold")

    if len(runs) == 2:
        missed += compare(runs[0], runs[1], labels, args.limit)

    judged = [text for text, given in (("input setup change", args.limit), ("hold cells", args.hold_limit))
              if given is not None]
    if missed:
        print(f"port_paths: FAIL {'; '.join(missed)}")
        sys.exit(1)
    if judged:
        print(f"port_paths: PASS {' and '.join(judged)}")


if __name__ == "__main__":
    main()
