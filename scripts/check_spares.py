#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cell clusters, ties, spread and places
# ============================================================================

import argparse
import re
import sys

from layout import Design, Library

SPARE   = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
FLAVOR  = "_ASAP7_75t_L"
MIX     = {
    "inv":   ("INVx1",   2),
    "nand":  ("NAND2x1", 2),
    "nor":   ("NOR2x1",  2),
    "aoi":   ("AOI22x1", 1),
    "oai":   ("OAI22x1", 1),
    "xor":   ("XOR2x1",  1),
    "buf":   ("BUFx4",   1),
    "flop":  ("SDFHx1",  2),
    "tiehi": ("TIEHIx1", 1),
    "tielo": ("TIELOx1", 1),
    "gate":  ("ICGx1",   1),
}
KINDS       = list(MIX)
GATE_SHARE  = (0.20, 0.30)
CLOCK_PINS  = {"CLK", "clk", "wclk", "rclk"}
BUFFER      = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE  = re.compile(r"^ICG")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
parser.add_argument("--placed", required=True, help="DEF of the placement stage")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--chains", required=True, help="chain order written by the stitch")
parser.add_argument("--used", required=True, help="spares that a later change connects, one a line")
parser.add_argument("--reach", type=float, required=True, help="microns from a cell to a cluster, in x and in y")
parser.add_argument("--slices", required=True, help="slice registers written by the placement stage")
arguments = parser.parse_args()

faults = {}


def fault(check, message):
    faults.setdefault(check, []).append(message)


def give_up(message):
    print("check_spares: FAIL %s" % message)
    sys.exit(1)


def read_lines(path, what):
    try:
        with open(path) as handle:
            return [line.split("#", 1)[0].strip() for line in handle]
    except (OSError, UnicodeDecodeError) as error:
        give_up("cannot read the %s %s (%s)" % (what, path, error))


try:
    library = Library(arguments.lef)
    design  = Design(arguments.layout)
    placed  = Design(arguments.placed)
except (OSError, UnicodeDecodeError, AttributeError, ValueError) as error:
    give_up("cannot read the layout (%s)" % error)
if not design.components or not placed.components:
    give_up("no components in %s" % (arguments.placed if design.components else arguments.layout))

unknown = sorted({component["master"] for component in design.components.values()} - set(library.masters))
if unknown:
    give_up("no LEF for %d masters (%s)" % (len(unknown), unknown[0]))


def microns(value):
    return value / design.units


def box(component):
    master = library.masters[component["master"]]
    x0, y0 = component["x"], component["y"]
    return (x0, y0, x0 + round(master["width"] * design.units), y0 + round(master["height"] * design.units))


# ----------------------------------------------------------------------------
# Spares by cluster and kind
# ----------------------------------------------------------------------------

spares = {}
clusters = {}
for name, component in design.components.items():
    match = SPARE.match(name)
    if match:
        column, row, kind, index = match.groups()
        spares[name] = (int(column), int(row), kind, int(index))
        clusters.setdefault((int(column), int(row)), set()).add(name)
if not spares:
    give_up("count: 0 (no spare cell named spare_<column>_<row>_<kind><n> in %s)" % arguments.layout)

used = set()
for number, line in enumerate(read_lines(arguments.used, "list of used spares"), start=1):
    if not line:
        continue
    if len(line.split()) != 1:
        give_up("%s line %d is not one instance name: %s" % (arguments.used, number, line))
    if line not in spares:
        fault("used", "%s listed but not a spare in the layout" % line)
    used.add(line)

kind_count = {kind: 0 for kind in KINDS}
for name, (column, row, kind, index) in sorted(spares.items()):
    if kind not in MIX:
        fault("count", "%s of no known kind" % name)
        continue
    kind_count[kind] += 1
    if index >= MIX[kind][1]:
        fault("count", "%s beyond the %d of its kind in a cluster" % (name, MIX[kind][1]))

# Each cluster holds the whole mix less the clock gate, which stands in
# about one cluster in four. The flow picks them on a pattern of the grid,
# and clusters that find no room leave gaps in it, so the share is not
# exactly a quarter.
base_mix = sorted("%s%d" % (kind, index) for kind, (cell, count) in MIX.items() if kind != "gate"
                  for index in range(count))
gate_mix = sorted(base_mix + ["gate0"])
sizes = {}
marks = {}
gates = 0
for key, members in sorted(clusters.items()):
    held = sorted(name.split("_", 3)[3] for name in members)
    marks[key] = "g" if held == gate_mix else "o" if held == base_mix else "x"
    if held == gate_mix:
        gates += 1
    elif held != base_mix:
        missing = sorted(set(base_mix) - set(held))
        extra = sorted(set(held) - set(gate_mix))
        fault("count", "cluster %d,%d holds %d spares (%s)" % (key[0], key[1], len(held), ", ".join(
            ["no %s" % kind for kind in missing] + ["extra %s" % kind for kind in extra]) or "repeated kinds"))
    sizes[len(held)] = sizes.get(len(held), 0) + 1
if not GATE_SHARE[0] <= gates / len(clusters) <= GATE_SHARE[1]:
    fault("count", "%d of %d clusters hold a clock gate, %.0f to %.0f%% expected" % (
        gates, len(clusters), 100 * GATE_SHARE[0], 100 * GATE_SHARE[1]))

# ----------------------------------------------------------------------------
# Cell types: LVT, x1 gates and flops, x4 buffer
# ----------------------------------------------------------------------------

for name, (column, row, kind, index) in sorted(spares.items()):
    if kind in MIX:
        master = design.components[name]["master"]
        wanted = MIX[kind][0] + FLAVOR
        if master != wanted:
            fault("types", "%s is %s, not %s" % (name, master, wanted))

# ----------------------------------------------------------------------------
# Places against the placement stage
# ----------------------------------------------------------------------------

placed_spares = {name for name in placed.components if SPARE.match(name)}
for name in sorted(placed_spares - set(spares)):
    fault("places", "%s in the placement stage only" % name)
for name in sorted(spares):
    component = design.components[name]
    before = placed.components.get(name)
    if before is None:
        fault("places", "%s not in the placement stage" % name)
        continue
    now = (component["x"], component["y"], component["orient"])
    then = (before["x"], before["y"], before["orient"])
    if component["status"] != "FIXED" or before["status"] != "FIXED":
        fault("places", "%s %s, %s at placement" % (name, component["status"], before["status"]))
    elif now != then:
        fault("places", "%s at (%d %d) %s, placed at (%d %d) %s" % ((name,) + now + then))

# ----------------------------------------------------------------------------
# Spread: every standard cell near a cluster in x and in y
# ----------------------------------------------------------------------------

cluster_boxes = []
for key, members in sorted(clusters.items()):
    boxes = [box(design.components[name]) for name in members if design.components[name]["x"] is not None]
    if boxes:
        cluster_boxes.append((key, (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                    max(b[2] for b in boxes), max(b[3] for b in boxes))))

# Slice regions: a bank's read data and alignment columns, and the SAD
# array from its first tier to its last, each with a micron around it. The
# columns of facing banks then touch across their channel and make one
# region. No cluster may stand in one, so cells inside are reached from the
# region's ends, and their distance is given apart.
region_boxes = {}
for line in read_lines(arguments.slices, "slice registers"):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) < 7:
        give_up("unread line in %s: %s" % (arguments.slices, line))
    group, key = fields[1], fields[2]
    if fields[0] not in design.components or design.components[fields[0]]["x"] is None:
        give_up("slice register %s is not placed in %s" % (fields[0], arguments.layout))
    region = "bank " + key if group in ("read_data", "align") else "sad"
    x0, y0, x1, y1 = box(design.components[fields[0]])
    if region in region_boxes:
        left, bottom, right, top = region_boxes[region]
        region_boxes[region] = (min(left, x0), min(bottom, y0), max(right, x1), max(top, y1))
    else:
        region_boxes[region] = (x0, y0, x1, y1)
if "sad" not in region_boxes:
    give_up("no SAD slice registers in %s" % arguments.slices)
margin = 1.0 * design.units
regions = [(left - margin, bottom - margin, right + margin, top + margin)
           for left, bottom, right, top in region_boxes.values()]
merged = True
while merged:
    merged = False
    for first in range(len(regions)):
        for second in range(first + 1, len(regions)):
            a, b = regions[first], regions[second]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                regions[first] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                del regions[second]
                merged = True
                break
        if merged:
            break


def in_region(x, y):
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in regions)


reach = arguments.reach * design.units
cell_area = 0.0
spare_area = 0.0
cells = 0
worst_x = worst_y = 0
far = []
inside = 0
inside_far = []
for name, component in design.components.items():
    master = component["master"]
    if library.is_physical(master) or library.is_macro(master):
        continue
    size = library.masters[master]
    cell_area += size["width"] * size["height"]
    if name in spares:
        spare_area += size["width"] * size["height"]
        continue
    if component["x"] is None:
        fault("spread", "%s not placed" % name)
        continue
    cells += 1
    x0, y0, x1, y1 = box(component)
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    nearest = None
    for key, (left, bottom, right, top) in cluster_boxes:
        distance_x = max(0, left - middle_x, middle_x - right)
        distance_y = max(0, bottom - middle_y, middle_y - top)
        if nearest is None or max(distance_x, distance_y) < max(nearest[0], nearest[1]):
            nearest = (distance_x, distance_y, key)
    if nearest is None:
        continue
    if in_region(middle_x, middle_y):
        inside += 1
        if max(nearest[0], nearest[1]) > reach:
            inside_far.append(max(nearest[0], nearest[1]))
        continue
    worst_x = max(worst_x, nearest[0])
    worst_y = max(worst_y, nearest[1])
    if max(nearest[0], nearest[1]) > reach:
        far.append((max(nearest[0], nearest[1]), name, nearest))
far.sort(reverse=True)
if far:
    distance, name, (distance_x, distance_y, key) = far[0]
    fault("spread", "%d cells over %g um from every cluster, worst %s %.1f um in x and %.1f um in y from %d,%d" % (
        len(far), arguments.reach, name, microns(distance_x), microns(distance_y), key[0], key[1]))

# ----------------------------------------------------------------------------
# Ties: inputs on the cluster's low net, outputs open
# ----------------------------------------------------------------------------

nets = design.nets()
if not nets:
    give_up("no NETS in %s" % arguments.layout)

net_of = {}
for net, (pins, use) in nets.items():
    for instance, pin in pins:
        if instance in spares:
            net_of[(instance, pin)] = net


def signal_pins(name, direction):
    master = library.masters[design.components[name]["master"]]
    return sorted(pin for pin, (way, use) in master["directions"].items()
                  if way == direction and use not in ("POWER", "GROUND"))


for (column, row), members in sorted(clusters.items()):
    prefix = "spare_%d_%d_" % (column, row)
    low = prefix + "low"
    tie = prefix + "tielo0"
    if low not in nets:
        fault("ties", "no net %s" % low)
        continue
    pins, use = nets[low]
    drivers = [(instance, pin) for instance, pin in pins
               if instance in design.components
               and library.masters[design.components[instance]["master"]]["directions"].get(pin, ("",))[0] == "OUTPUT"]
    if drivers != [(tie, "L")]:
        fault("ties", "%s driven by %s" % (low, ", ".join("%s %s" % driver for driver in drivers) or "nothing"))
    for name in sorted(members - {tie}):
        if name in used:
            continue
        for pin in signal_pins(name, "INPUT"):
            net = net_of.get((name, pin))
            if net != low:
                fault("ties", "%s %s %s" % (name, pin, "open" if net is None else "on %s" % net))

    # A later change may tie its own cells to a spare TIELO that it lists.
    if tie not in used:
        strangers = [(instance, pin) for instance, pin in pins if instance not in members]
        if strangers:
            fault("ties", "%s also reaches %d pins outside its cluster (%s %s)" % ((low, len(strangers)) + strangers[0]))

for name in sorted(spares):
    if name in used or name not in design.components:
        continue
    for pin in signal_pins(name, "OUTPUT"):
        if spares[name][2] == "tielo":
            continue
        net = net_of.get((name, pin))
        if net is not None:
            fault("outputs", "%s %s drives %s" % (name, pin, net))

# ----------------------------------------------------------------------------
# Scan chains and clock nets
# ----------------------------------------------------------------------------

for number, line in enumerate(read_lines(arguments.chains, "chain file"), start=1):
    if not line:
        continue
    words = line.split()
    if len(words) < 3 or not words[0].isdigit() or not words[1].isdigit():
        give_up("%s line %d is not 'chain position instance': %s" % (arguments.chains, number, line))
    if words[2] in spares and words[2] not in used:
        fault("chains", "%s in chain %s at %s" % (words[2], words[0], words[1]))

# A clock net is marked so in the DEF, reaches a clock pin of a cell that
# is no spare, or feeds a buffer or clock gate that drives such a net.
clock_nets = {net for net, (pins, use) in nets.items() if use == "CLOCK"}
drives = {}
for net, (pins, use) in nets.items():
    for instance, pin in pins:
        component = design.components.get(instance)
        if component is None or instance in spares:
            continue
        master = component["master"]
        way, kind = library.masters[master]["directions"].get(pin, ("", ""))
        if way == "INPUT" and (kind == "CLOCK" or (pin in CLOCK_PINS and library.is_macro(master))):
            clock_nets.add(net)
        if way == "INPUT" and ((BUFFER.match(master) and pin == "A") or (CLOCK_GATE.match(master) and pin == "CLK")):
            drives.setdefault(instance, [None, []])[1].append(net)
        elif way == "OUTPUT" and (BUFFER.match(master) or CLOCK_GATE.match(master)):
            drives.setdefault(instance, [None, []])[0] = net
changed = True
while changed:
    changed = False
    for instance, (output, inputs) in drives.items():
        if output in clock_nets:
            for net in inputs:
                if net not in clock_nets:
                    clock_nets.add(net)
                    changed = True

for (name, pin), net in sorted(net_of.items()):
    if name not in used and net in clock_nets:
        fault("clocks", "%s %s on clock net %s" % (name, pin, net))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

print("check_spares: %d spares in %d clusters (%s), %d with a clock gate, %d listed as used" % (
    len(spares), len(clusters), ", ".join("%d of %d" % (sizes[size], size) for size in sorted(sizes)),
    gates, len(used)))
print("check_spares: by kind %s" % ", ".join("%s %d" % (kind, kind_count[kind]) for kind in KINDS))
print("check_spares: by cluster, grid rows top down (o the mix, g with a clock gate, x short or extra, . none)")
columns = max(column for column, row in clusters) + 1
for row in range(max(row for column, row in clusters), -1, -1):
    print("  row %2d  %s" % (row, "".join(marks.get((column, row), ".") for column in range(columns))))
print("check_spares: area %.1f um2, %.2f%% of the %.1f um2 of standard cells, spares included" % (
    spare_area, 100.0 * spare_area / cell_area, cell_area))
print("check_spares: nearest cluster of %d cells at most %.1f um in x and %.1f um in y, %d over %g um" % (
    cells - inside, microns(worst_x), microns(worst_y), len(far), arguments.reach))
print("check_spares: %d cells inside %d slice regions, reached from their ends: %d over %g um, worst %.1f um" % (
    inside, len(regions), len(inside_far), arguments.reach, microns(max(inside_far, default=0))))
for check, items in faults.items():
    print("check_spares: FAIL %s: %d (%s)" % (check, len(items), items[0]))
if faults:
    sys.exit(1)
print("check_spares: PASS count, types, places, spread, ties, open outputs, chains and clock nets of %d spares" % (
    len(spares)))
