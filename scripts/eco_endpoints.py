#!/usr/bin/env python3
# ============================================================================
# eco_endpoints.py : endpoint slack moves of the change, by cause
# ============================================================================

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import net_entries, parse_routing  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--base-timing", required=True, help="sign-off's sta.tsv of release 1.3")
parser.add_argument("--new-timing", required=True, help="sign-off's sta.tsv of the changed layout")
parser.add_argument("--base-spef", required=True, help="sign-off's extraction of release 1.3")
parser.add_argument("--new-spef", required=True, help="sign-off's extraction of the changed layout")
parser.add_argument("--def", dest="layout", required=True, help="the changed layout")
parser.add_argument("--cones", required=True, help="the ECO stage's cones.txt")
parser.add_argument("--changed", required=True, help="the ECO stage's changed_nets.txt")
parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
parser.add_argument("--victim", type=float, default=0.02, help="capacitance change that counts, fF")
arguments = parser.parse_args()


def fail(message):
    print(f"eco_endpoints: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Sign-off's endpoint tables
# ----------------------------------------------------------------------------

def timing(path):
    slacks, reference = {}, None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                slacks[(fields[1], fields[2], fields[5])] = (float(fields[4]) * 1000,
                                                             fields[6] if len(fields) > 6 else "")
            elif fields[0] == "reference":
                reference = fields[2]
    if not slacks:
        fail(f"no endpoint in {path}")
    return slacks, reference


base, base_reference = timing(arguments.base_timing)
new, new_reference = timing(arguments.new_timing)
if set(base) != set(new):
    fail(f"the endpoints differ: {len(set(base) - set(new))} only in release 1.3, {len(set(new) - set(base))} only now")

# ----------------------------------------------------------------------------
# Nets whose capacitance moved, and the changed net beside each
# ----------------------------------------------------------------------------

def capacitance(path):
    names, totals = {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, name, total = line.split()
                totals[names.get(name, name)] = float(total) * 1000
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    return totals


base_caps = capacitance(arguments.base_spef)
new_caps = capacitance(arguments.new_spef)
with open(arguments.changed) as handle:
    changed = {line.strip() for line in handle if line.strip()}
victims = {net: new_caps.get(net, 0) - base_caps.get(net, 0) for net in set(base_caps) | set(new_caps)
           if net not in changed and abs(new_caps.get(net, 0) - base_caps.get(net, 0)) >= arguments.victim}

with open(arguments.layout) as handle:
    lines = handle.readlines()
entries = net_entries(lines)


def segments(net):
    start, end = entries[net]
    _, elements = parse_routing("".join(lines[start:end]))
    pieces = []
    for element in elements:
        for (x1, y1), (x2, y2) in zip(element["points"], element["points"][1:]):
            pieces.append((element["layer"], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return pieces


def gap(first, second):
    dx = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    dy = max(0, max(first[2], second[2]) - min(first[4], second[4]))
    return max(dx, dy)


aggressor_pieces = {net: segments(net) for net in changed if net in entries}
beside = {}
for victim in victims:
    if victim not in entries:
        continue
    best = None
    for piece in segments(victim):
        for net, pieces in aggressor_pieces.items():
            for other in pieces:
                if other[0] == piece[0]:
                    distance = gap(piece, other)
                    if best is None or distance < best[1]:
                        best = (f"{net} on {piece[0]}", distance)
    beside[victim] = best

# ----------------------------------------------------------------------------
# Endpoints by cause
# ----------------------------------------------------------------------------

with open(arguments.cones) as handle:
    cone_pins = set()
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        register = line.split()[0].strip("{}")
        cone_pins.add(register)

groups = defaultdict(list)
for key, (slack, start) in base.items():
    moved = new[key][0] - slack
    if abs(moved) <= arguments.tolerance:
        continue
    delay, check, end = key
    register = end.split("$")[0]
    if register in cone_pins and end.endswith("/D"):
        cause = "changed cone"
    elif "/" not in end or "/" not in start:
        cause = "port budget"
    elif start.startswith("reset_"):
        cause = "reset tap load"
    else:
        cause = "coupling"
    groups[(delay, cause)].append((moved, end, slack, new[key][0], start))

print(f"eco_endpoints: {len(base)} endpoints, {sum(len(group) for group in groups.values())} moved by more "
      f"than {arguments.tolerance} ps")
print(f"  port reference register: {base_reference} in release 1.3, {new_reference} now")
print(f"  {'check':6} {'cause':15} {'endpoints':>9} {'least':>8} {'most':>8}")
for (delay, cause), group in sorted(groups.items()):
    moves = [entry[0] for entry in group]
    print(f"  {delay:6} {cause:15} {len(group):9d} {min(moves):+8.2f} {max(moves):+8.2f}")

print("  coupling moves over 1 ps, with the net whose capacitance moved and the changed net beside it:")
for delay in ("max", "min"):
    for moved, end, slack, now, start in sorted(groups.get((delay, "coupling"), []), key=lambda entry: entry[0]):
        if abs(moved) < 1.0:
            continue
        print(f"    {delay} {moved:+6.2f} ps {end} from {start}")

print(f"  nets whose capacitance moved by {arguments.victim} fF or more, beside the changed nets:")
for victim, change in sorted(victims.items(), key=lambda item: -abs(item[1])):
    near = beside.get(victim)
    where = f"{near[0]}, {near[1] / 1000:.3f} um apart" if near else "no changed wire on its layers"
    print(f"    {victim:32} {change:+6.3f} fF  {where}")
