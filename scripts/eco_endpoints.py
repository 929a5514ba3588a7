#!/usr/bin/env python3
# ============================================================================
# eco_endpoints.py : endpoint slack moves of the change, by cause
# ============================================================================

import argparse
import os
import re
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
parser.add_argument("--victim", type=float, default=0.005, help="capacitance change that counts, fF")
parser.add_argument("--list", help="write the coupling endpoints here, for the timer's paths")
parser.add_argument("--paths", help="the timer's worst path of each coupling endpoint")
arguments = parser.parse_args()


def fail(message):
    print(f"eco_endpoints: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Sign-off's endpoint tables
# ----------------------------------------------------------------------------

def timing(path):
    slacks, reference, sinks = {}, None, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                sinks[fields[2]] = float(fields[3]) * 1000
            elif fields[0] == "slack":
                slacks[(fields[1], fields[2], fields[5])] = (float(fields[4]) * 1000,
                                                             fields[6] if len(fields) > 6 else "")
            elif fields[0] == "reference":
                reference = fields[2]
    if not slacks or not sinks or reference is None:
        fail(f"no endpoint, clock sink or port reference register in {path}")
    return slacks, reference, sinks


base, base_reference, base_sinks = timing(arguments.base_timing)
new, new_reference, new_sinks = timing(arguments.new_timing)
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

# The net on each instance pin, from the connections of every net
pin_net = {}
for net, (start, end) in entries.items():
    head = "".join(lines[start:end]).split("+")[0]
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        pin_net[(inst.replace("\\", ""), pin)] = net


path_nets = {}
if arguments.paths:
    with open(arguments.paths) as handle:
        current = None
        for line in handle:
            if line.startswith("endpoint "):
                _, delay, name = line.split()
                current = (delay, name)
                path_nets[current] = []
            elif current and line.rstrip().endswith("(net)"):
                path_nets[current].append(line.split()[0])


def victim_of(start, end, delay=None):
    """The net of an endpoint's path, or of its start or end, whose capacitance moved most."""
    found = [net for net in path_nets.get((delay, end), []) if net in victims]
    if found:
        return max(found, key=lambda net: abs(victims[net]))
    candidates = []
    for point in (start, end):
        if "/" not in point:
            continue
        inst, pin = point.rsplit("/", 1)
        candidates += [(inst, pin), (inst, "CLK")]
    for candidate in candidates:
        net = pin_net.get(candidate)
        if net in victims:
            return net
    return None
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
    elif start.startswith("reset_") or new[key][1].startswith("reset_"):
        cause = "reset tap load"
    else:
        cause = "coupling"
    groups[(delay, cause)].append((moved, end, slack, new[key][0], new[key][1]))

print(f"eco_endpoints: {len(base)} endpoints, {sum(len(group) for group in groups.values())} moved by more "
      f"than {arguments.tolerance} ps")
moved_sinks = [new_sinks[sink] - base_sinks[sink] for sink in base_sinks if new_sinks.get(sink) != base_sinks[sink]]
print(f"  port reference register: {base_reference} in release 1.3, {new_reference} now")
print(f"  mean clock arrival {sum(base_sinks.values()) / len(base_sinks):.4f} ps in release 1.3, "
      f"{sum(new_sinks.values()) / len(new_sinks):.4f} ps now; {len(moved_sinks)} of {len(base_sinks)} sinks moved, "
      f"by {min(moved_sinks, default=0):+.3f} to {max(moved_sinks, default=0):+.3f} ps")
print(f"  {'check':6} {'cause':15} {'endpoints':>9} {'least':>8} {'most':>8}")
for (delay, cause), group in sorted(groups.items()):
    moves = [entry[0] for entry in group]
    print(f"  {delay:6} {cause:15} {len(group):9d} {min(moves):+8.2f} {max(moves):+8.2f}")

print("  coupling moves, by the net of their worst path whose capacitance moved most, and the changed net beside it:")
unnamed = 0
by_victim = defaultdict(list)
for delay in ("max", "min"):
    for moved, end, slack, now, start in groups.get((delay, "coupling"), []):
        victim = victim_of(start, end, delay)
        if victim is None:
            unnamed += 1
            print(f"    {delay} {moved:+6.2f} ps {end} from {start}: no net of its path moved")
        else:
            by_victim[victim].append((delay, moved))
for victim, moves in sorted(by_victim.items(), key=lambda item: min(move for _, move in item[1])):
    near = beside.get(victim)
    where = f"{near[0]}, {near[1] / 1000:.3f} um apart" if near else "no changed wire on its layers"
    setup = [move for delay, move in moves if delay == "max"]
    hold = [move for delay, move in moves if delay == "min"]
    print(f"    {victim:24} {victims[victim]:+6.3f} fF  {len(moves):4d} endpoints, setup "
          f"{min(setup) if setup else 0:+6.2f} to {max(setup) if setup else 0:+6.2f} ps, hold "
          f"{min(hold) if hold else 0:+6.2f} to {max(hold) if hold else 0:+6.2f} ps  beside {where}")
print(f"  {unnamed} coupling moves not tied to a net whose capacitance moved")
clock_victims = sorted((net for net in victims if net.startswith("clk")), key=lambda net: -abs(victims[net]))
print(f"  clock nets whose capacitance moved: {len(clock_victims)}")
for net in clock_victims[:8]:
    near = beside.get(net)
    where = f"{near[0]}, {near[1] / 1000:.3f} um apart" if near else "no changed wire on its layers"
    print(f"    {net:24} {victims[net]:+6.3f} fF  beside {where}")
if arguments.list:
    with open(arguments.list, "w") as handle:
        for delay in ("max", "min"):
            for entry in groups.get((delay, "coupling"), []):
                handle.write(f"{delay} {entry[1]}\n")

