#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power figure broken down by group
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

MACRO      = re.compile(r"^fake(ram|regfile)")
REGISTER   = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER     = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL   = re.compile(r"^(DECAP|FILLER|TAPCELL)")
HOLD_CELL  = re.compile(r"^HB")
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}

# Names that the flow gives the cells that it inserts
SPARE_NAME  = re.compile(r"^spare_\d+_\d+_([a-z]+)\d+$")
TREE_NAME   = re.compile(r"^(clkbuf_|sram_clock_buffer_)")
HOLD_NAME   = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^rebuffer\d+$")
ORIGINS = [
    ("port buffers",                re.compile(r"^(input|output)\d+$")),
    ("scan-out buffers",            re.compile(r"^scan_out_buffer_")),
    ("electrical repair buffers",   re.compile(r"^(load_slew|wire|max_cap|max_length|fanout|split)\d+$")),
    ("logic restructured by setup repair", re.compile(r"^remap\d+$")),
    ("synthesized logic",           re.compile(r"")),
]

GROUPS = ["SRAM macros (views)", "SRAM macros (fixed)", "registers", "clock tree",
          "setup-repair buffers and inverters", "hold cells", "other combinational", "spare cells",
          "physical cells"]
SPARE_KINDS = {"flop": "flops", "gate": "clock gates", "tiehi": "tie cells", "tielo": "tie cells"}

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="sign-off output folder of a power run (report.json, power/instances.tsv)")
parser.add_argument("--netlist", required=True, help="final netlist that the run was made on")
parser.add_argument("--limits", default="signoff/bluebottle_mcf.limits.toml",
                    help="limits file with the fixed macro power ([power] macro_mw)")
parser.add_argument("--tolerance", type=float, default=0.1, help="percent of the report's total")
parser.add_argument("--csv", help="tables written here too")
arguments = parser.parse_args()


def fail(message):
    print("power_breakdown: FAIL %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Report and limits
# ----------------------------------------------------------------------------

report_path = os.path.join(arguments.folder, "report.json")
table_path = os.path.join(arguments.folder, "power", "instances.tsv")
if not os.path.exists(table_path) and os.path.exists(os.path.join(arguments.folder, "instances.tsv")):
    report_path = os.path.join(arguments.folder, os.pardir, "report.json")
    table_path = os.path.join(arguments.folder, "instances.tsv")

try:
    with open(report_path) as file:
        report = json.load(file)
    report_figures = report["figures"]
    total_mw = float(report_figures["power_mw"])
    macro_mw = float(report_figures["macro_power_mw"])
except (OSError, ValueError) as error:
    fail("cannot read %s (%s)" % (report_path, error))
except (KeyError, TypeError):
    fail("%s holds no power_mw and macro_power_mw figures" % report_path)
power_check = report.get("checks", {}).get("power", {})
if power_check.get("status") != "pass":
    fail("the power check in %s did not pass (%s)" % (report_path, power_check.get("status", "not run")))
run_text = " ".join(item.get("text", "") for item in power_check.get("items", []) if item.get("name") == "total")

try:
    with open(arguments.limits, "rb") as file:
        fixed_per_macro = tomllib.load(file)["power"]["macro_mw"]
except (OSError, tomllib.TOMLDecodeError) as error:
    fail("cannot read %s (%s)" % (arguments.limits, error))
except KeyError:
    fail("%s has no [power] macro_mw" % arguments.limits)

# ----------------------------------------------------------------------------
# Instance table
# ----------------------------------------------------------------------------

# A table cut off while it was written ends inside a line, or at a line
# boundary short of the netlist's instances, which is checked further down.
try:
    with open(table_path, newline="") as file:
        text = file.read()
except OSError as error:
    fail("missing table %s (%s)" % (table_path, error.strerror))
except UnicodeDecodeError:
    fail("unreadable table %s" % table_path)

lines = text.split("\n")
if lines[-1] != "":
    fail("truncated table %s: line %d ends without a newline" % (table_path, len(lines)))
lines.pop()
if not lines or lines[0].split("\t") != HEADER:
    fail("table %s has no header %s" % (table_path, "\\t".join(HEADER)))

instances = {}
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != len(HEADER):
        fail("table %s line %d has %d fields, %d expected: %s" % (table_path, number, len(fields), len(HEADER), line[:80]))
    try:
        internal, switching, leakage, total = (float(field) for field in fields[2:])
    except ValueError:
        fail("table %s line %d has a field that is no number: %s" % (table_path, number, line[:80]))
    if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
        fail("table %s line %d: its parts do not add up to its total" % (table_path, number))
    if fields[0] in instances:
        fail("table %s line %d repeats instance %s" % (table_path, number, fields[0]))
    instances[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

try:
    with open(arguments.netlist) as file:
        netlist = file.read()
except (OSError, UnicodeDecodeError) as error:
    fail("cannot read %s (%s)" % (arguments.netlist, error))

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")

cells = {}
pins = {}
for match in STATEMENT.finditer(netlist):
    master, name = match.groups()
    if master in KEYWORDS:
        continue
    end = netlist.find(");", match.end())
    if end < 0:
        fail("%s ends inside instance %s" % (arguments.netlist, name))
    name = name.lstrip("\\")
    cells[name] = master
    pins[name] = {pin: net.lstrip("\\") for pin, net in PIN.findall(netlist[match.end():end])}
if not cells:
    fail("no instances in %s" % arguments.netlist)

missing = [name for name in cells if name not in instances]
extra = [name for name in instances if name not in cells]
if missing and not extra:
    fail("truncated table %s: %d of the netlist's %d instances missing (%s, ...)"
         % (table_path, len(missing), len(cells), missing[0]))
if missing or extra:
    fail("table %s is not of %s: %d instances only in the netlist, %d only in the table"
         % (table_path, arguments.netlist, len(missing), len(extra)))
for name, master in cells.items():
    if instances[name][0] != master:
        fail("%s is %s in the table and %s in the netlist" % (name, instances[name][0], master))

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

# Each clock pin is traced up through buffers and inverters to the nearest
# clock gate (gated) or to a port (free-running).
drivers = {}
for name, connections in pins.items():
    master = cells[name]
    for pin, net in connections.items():
        if not net or SPARE_NAME.match(name):
            continue
        if (pin == "Y" and BUFFER.match(master)) or (pin == "GCLK" and CLOCK_GATE.match(master)):
            drivers[net] = name
ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", netlist, re.M))

tree = set()
trace_cache = {}


def clock_source(net):
    path = []
    while net in drivers and net not in trace_cache:
        driver = drivers[net]
        path.append(net)
        if CLOCK_GATE.match(cells[driver]):
            trace_cache[net] = ("gated", driver)
            break
        tree.add(driver)
        net = pins[driver].get("A")
    else:
        if net not in trace_cache:
            trace_cache[net] = ("free", net) if net in ports else ("other", net)
    source = trace_cache[net]
    for visited in path:
        trace_cache[visited] = source
    return source


# Spare flops and gates are clocked by their tie cell, so they are left out.
clock_of = {}
for name, master in cells.items():
    if SPARE_NAME.match(name):
        continue
    if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
        for pin in CLOCK_PINS & set(pins[name]):
            source = clock_source(pins[name][pin])
            if REGISTER.match(master):
                clock_of[name] = source

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------


def unit_of(name):
    first = name.split(".")[0]
    return first if "." in name and first.startswith("u_") else "top level"


def group_of(name, master):
    spare = SPARE_NAME.match(name)
    if spare:
        return "spare cells", SPARE_KINDS.get(spare.group(1), "logic gates and buffers")
    if MACRO.match(master):
        return "SRAM macros (views)", master
    if REGISTER.match(master):
        return "registers", unit_of(name)
    if CLOCK_GATE.match(master):
        return "clock tree", "clock gates"
    if name in tree or TREE_NAME.match(name):
        return "clock tree", "SRAM clock buffers" if name.startswith("sram_clock_buffer_") else "tree buffers and inverters"
    if PHYSICAL.match(master):
        return "physical cells", master.split("x")[0].split("_")[0]
    if HOLD_CELL.match(master) or HOLD_NAME.match(name):
        return "hold cells", "hold repair" if HOLD_NAME.match(name) else "delay cells from setup repair"
    if REPAIR_NAME.match(name) and BUFFER.match(master):
        return "setup-repair buffers and inverters", "inverters" if "INV" in master else "buffers"
    for origin, pattern in ORIGINS:
        if pattern.match(name):
            return "other combinational", origin


def empty():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "fixed": 0.0}


def add(table, key, figures, count=1):
    row = table.setdefault(key, empty())
    row["cells"] += count
    for part in ("internal", "switching", "leakage", "fixed"):
        row[part] += figures.get(part, 0.0)


groups = {group: empty() for group in GROUPS}
subgroups = {}
sram_kind = {}
sram_bank = {}
register_unit = {}
register_gate = {}
unknown_clocks = []

for name, master in cells.items():
    _, internal, switching, leakage = instances[name]
    figures = {"internal": internal, "switching": switching, "leakage": leakage}
    group, subgroup = group_of(name, master)
    add(groups, group, figures)
    add(subgroups, (group, subgroup), figures)
    if group == "SRAM macros (views)":
        if master not in fixed_per_macro:
            fail("%s has no fixed power in %s" % (master, arguments.limits))
        fixed = {"fixed": float(fixed_per_macro[master])}
        add(groups, "SRAM macros (fixed)", fixed)
        add(sram_kind, master, dict(figures, **fixed))
        add(sram_bank, name.rsplit(".u_ram", 1)[0], dict(figures, **fixed))
    elif group == "registers":
        kind, source = clock_of.get(name, ("other", "no clock pin"))
        if kind == "other":
            unknown_clocks.append(name)
        add(register_unit, (subgroup, "gated" if kind == "gated" else "free-running"), figures)
        add(register_gate, source if kind == "gated" else "free-running (%s)" % source, figures)

if unknown_clocks:
    fail("%d registers with a clock that reaches neither a gate nor a port (%s, ...)"
         % (len(unknown_clocks), unknown_clocks[0]))

# ----------------------------------------------------------------------------
# Reconciliation
# ----------------------------------------------------------------------------


def dynamic(row):
    return row["internal"] + row["switching"]


def total(row):
    return row["internal"] + row["switching"] + row["leakage"] + row["fixed"]


breakdown_mw = sum(total(row) for row in groups.values())
views_mw = total(groups["SRAM macros (views)"])
fixed_mw = total(groups["SRAM macros (fixed)"])
limit = arguments.tolerance / 100.0
if abs(breakdown_mw - total_mw) > limit * total_mw:
    fail("groups add up to %.3f mW, the report gives %.3f mW (%.3f%% apart, at most %.3g%%)"
         % (breakdown_mw, total_mw, 100.0 * abs(breakdown_mw - total_mw) / total_mw, arguments.tolerance))
if abs(views_mw + fixed_mw - macro_mw) > limit * total_mw:
    fail("SRAMs add up to %.3f mW (views %.3f, fixed %.3f), the report gives %.3f mW"
         % (views_mw + fixed_mw, views_mw, fixed_mw, macro_mw))

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

rows = []


def emit(table, key, row):
    rows.append({"table": table, "key": key, "cells": row["cells"],
                 "internal_mw": "%.4f" % row["internal"], "switching_mw": "%.4f" % row["switching"],
                 "leakage_mw": "%.4f" % row["leakage"], "fixed_mw": "%.4f" % row["fixed"],
                 "total_mw": "%.4f" % total(row)})


def line(label, row, indent=0):
    share = 100.0 * total(row) / total_mw
    print("%-56s %7d %9.2f %9.2f %8.2f %9.2f %6.1f" % (" " * indent + label, row["cells"], dynamic(row),
                                                     row["leakage"], row["fixed"], total(row), share))


def heading(title):
    print()
    print(title)
    print("%-56s %7s %9s %9s %8s %9s %6s" % ("", "cells", "dynamic", "leakage", "fixed", "total", "%"))


print("power_breakdown: %s, %s" % (report_path, run_text or "run not named in the report"))
print("power_breakdown: report %.2f mW, groups %.2f mW (%.3f%% apart), %d instances" % (
      total_mw, breakdown_mw, 100.0 * abs(breakdown_mw - total_mw) / total_mw, len(cells)))
print("power_breakdown: figures in mW, dynamic is internal and switching power")

heading("Groups")
leakage_row = empty()
for group in GROUPS:
    row = groups[group]
    line(group, row)
    emit("group", group, row)
    for (owner, subgroup), subrow in sorted(subgroups.items(), key=lambda item: -total(item[1])):
        if owner == group and (group == "other combinational" or len(
                [key for key in subgroups if key[0] == group]) > 1):
            line(subgroup, subrow, 2)
            emit("subgroup", "%s/%s" % (group, subgroup), subrow)
    leakage_row["cells"] += row["cells"]
    leakage_row["leakage"] += row["leakage"]
total_row = empty()
for row in groups.values():
    for part in ("internal", "switching", "leakage", "fixed"):
        total_row[part] += row[part]
total_row["cells"] = len(cells)
print("%-56s %7s %9s %9.2f" % ("of which leakage", "", "", leakage_row["leakage"]))
line("total", total_row)
emit("group", "total", total_row)

heading("SRAM macros by kind (views and fixed part)")
for kind, row in sorted(sram_kind.items()):
    line(kind, row)
    emit("sram_kind", kind, row)

heading("SRAM macros by bank")
for bank, row in sorted(sram_bank.items()):
    line(bank, row)
    emit("sram_bank", bank, row)

heading("Registers by unit and clock")
for unit in sorted({key[0] for key in register_unit}):
    for clock in ("gated", "free-running"):
        if (unit, clock) in register_unit:
            line("%s, %s" % (unit, clock), register_unit[(unit, clock)])
            emit("register_unit", "%s/%s" % (unit, clock), register_unit[(unit, clock)])
for clock in ("gated", "free-running"):
    row = empty()
    for key, unit_row in register_unit.items():
        if key[1] == clock:
            for part in ("cells", "internal", "switching", "leakage"):
                row[part] += unit_row[part]
    line("all units, %s" % clock, row)

heading("Registers by clock gate")
for gate, row in sorted(register_gate.items(), key=lambda item: -total(item[1])):
    line(gate, row)
    emit("register_gate", gate, row)

print()
print("power_breakdown: report's own groups: clock %.2f, sequential %.2f, combinational %.2f, macro %.2f, leakage %.2f mW"
      % tuple(report_figures.get(key, float("nan")) for key in
              ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "leakage_power_mw")))

if arguments.csv:
    try:
        with open(arguments.csv, "w", newline="") as output:
            writer = csv.DictWriter(output, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    except OSError as error:
        fail("cannot write %s (%s)" % (arguments.csv, error))
    print("power_breakdown: tables in %s" % arguments.csv)
print("power_breakdown: PASS")
