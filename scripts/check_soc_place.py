#!/usr/bin/env python3
# ============================================================================
# check_soc_place.py : macro instances placed in the trial top
# ============================================================================

import argparse
import re
import sys

from layout import Abstract, Design, overlap, plain, read_text, section, statements

ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="trial top written after placement")
parser.add_argument("--lef", required=True, help="abstract of the macro")
parser.add_argument("--tech", required=True, help="technology LEF, for the layers' directions")
parser.add_argument("--log", required=True, help="log of the trial, for the refused orientation")
parser.add_argument("--macro", required=True)
parser.add_argument("--instances", nargs="+", required=True)
parser.add_argument("--halo", type=float, required=True, help="microns outside the outer edges")
arguments = parser.parse_args()

design = Design(arguments.layout)
units = design.units
abstract = Abstract(arguments.lef, arguments.macro)
faults = {}


def fault(group, message):
    faults.setdefault(group, []).append(message)


def dbu(value):
    return round(value * units)


# ----------------------------------------------------------------------------
# Abstract: outline, notch and pins in the macro's own coordinates
# ----------------------------------------------------------------------------

width, height = dbu(abstract.size[0]), dbu(abstract.size[1])
polygons = [values for layer, kind, values in abstract.obstructions if layer == "OVERLAP" and kind == "POLYGON"]
if len(polygons) != 1:
    sys.exit("check_soc_place: FAIL the abstract has %d OVERLAP polygons, not one" % len(polygons))
corners = [(dbu(x), dbu(y)) for x, y in zip(polygons[0][0::2], polygons[0][1::2])]
inner = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
if len(inner) != 1 or len(corners) != 6:
    sys.exit("check_soc_place: FAIL the OVERLAP polygon is not an L with a north-east notch")
notch_x, notch_y = inner[0]
outline = [(0, 0, notch_x, height), (notch_x, 0, width, notch_y)]
notch = (notch_x, notch_y, width, height)
halo = dbu(arguments.halo)
outer_edges = [("west", (-halo, 0, 0, height)), ("south", (0, -halo, width, 0)),
               ("east", (width, 0, width + halo, notch_y)), ("north", (0, height, notch_x, height + halo))]

pins = []
for name, pin in abstract.pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    for layer, kind, values in pin["shapes"]:
        pins.append((name, layer, tuple(dbu(value) for value in values[:4])))


def placed(rect, component):
    """A rectangle of the macro in the top's coordinates."""
    x0, y0, x1, y1 = rect
    orient = component["orient"]
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (x0 + component["x"], y0 + component["y"], x1 + component["x"], y1 + component["y"])


# ----------------------------------------------------------------------------
# Top: rows, preferred tracks and placement blockages
# ----------------------------------------------------------------------------

tech = read_text(arguments.tech)
directions = dict(re.findall(r"^LAYER\s+(\S+)\s*\n(?:(?!^END).)*?DIRECTION\s+(HORIZONTAL|VERTICAL)", tech, re.S | re.M))
tracks = {}
for axis, start, count, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)",
                                                  design.text, re.M):
    tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))

row = re.search(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", design.text, re.M)
row_x, row_y, site_width = (int(value) for value in row.groups())
row_height = min(b - a for a, b in zip(design.rows, design.rows[1:]))

blockages = []
for statement in statements(section(design.text, "BLOCKAGES")):
    if not statement.startswith("- PLACEMENT"):
        continue
    owner = re.search(r"\+\s+COMPONENT\s+(\S+)", statement)
    for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
        blockages.append((plain(owner.group(1)) if owner else None, tuple(int(value) for value in box)))


def on_track(layer, centre_x, centre_y):
    axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
    value = centre_y if axis == "Y" else centre_x
    return any(start <= value <= start + (count - 1) * step and (value - start) % step == 0
               for start, count, step in tracks.get((layer, axis), []))


# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

instances = {}
for name in arguments.instances:
    component = design.components.get(name)
    if component is None or component["master"] != arguments.macro:
        fault("placement", "%s is not an instance of %s" % (name, arguments.macro))
        continue
    if component["status"] != "FIXED":
        fault("placement", "%s is %s, not FIXED" % (name, component["status"]))
    if component["orient"] not in ORIENTS:
        fault("placement", "%s turned %s" % (name, component["orient"]))
        continue
    if (component["x"] - row_x) % site_width or (component["y"] - row_y) % row_height:
        fault("placement", "%s at (%d %d) is off the row grid" % (name, component["x"], component["y"]))
    instances[name] = component

# L outlines apart
names = list(instances)
for first in range(len(names)):
    for second in range(first + 1, len(names)):
        if any(overlap(placed(a, instances[names[first]]), placed(b, instances[names[second]]))
               for a in outline for b in outline):
            fault("outline", "%s overlaps %s" % (names[first], names[second]))

# Notches free of instances and halos
for name, component in instances.items():
    area = placed(notch, component)
    for other, placement in design.components.items():
        master = placement["master"]
        if other == name or placement["x"] is None:
            continue
        if master != arguments.macro:
            fault("notch", "%s is not a %s; its size is unknown here" % (other, arguments.macro))
            continue
        shapes = outline if placement["orient"] in ORIENTS else [(0, 0, width, height)]
        if any(overlap(placed(shape, placement), area) for shape in shapes):
            fault("notch", "%s stands in the notch of %s" % (other, name))
    for owner, box in blockages:
        if overlap(box, area):
            fault("notch", "a placement blockage of %s covers the notch of %s" % (owner, name))

# Halo along every outer edge, sampled every micron halfway out
die = design.outline
die_box = (min(x for x, y in die), min(y for x, y in die), max(x for x, y in die), max(y for x, y in die))
for name, component in instances.items():
    own = [box for owner, box in blockages if owner == name]
    for edge, strip in outer_edges:
        x0, y0, x1, y1 = placed(strip, component)
        gaps = 0
        if x1 - x0 > y1 - y0:
            samples = [(x, (y0 + y1) // 2) for x in range(x0, x1 + 1, units)]
        else:
            samples = [((x0 + x1) // 2, y) for y in range(y0, y1 + 1, units)]
        for x, y in samples:
            if not (die_box[0] < x < die_box[2] and die_box[1] < y < die_box[3]):
                continue
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in own):
                gaps += 1
        if gaps:
            fault("halo", "%s has no halo at %d points of its %s edge" % (name, gaps, edge))

# Pins on the tracks of their layers
for name, component in instances.items():
    off = []
    for pin, layer, rect in pins:
        x0, y0, x1, y1 = placed(rect, component)
        if not on_track(layer, (x0 + x1) / 2, (y0 + y1) / 2):
            off.append("%s on %s" % (pin, layer))
    if off:
        fault("tracks", "%d of %d pins of %s off their tracks, first %s" % (len(off), len(pins), name, off[0]))

# Quarter turn refused
log = read_text(arguments.log)
if "soc_trial: R90 refused (place_bluebottle: orientation R90" not in log:
    fault("orientation", "R90 was not refused by the orientation rule")
if "soc_trial: R90 moved" in log:
    fault("orientation", "the refused R90 moved the instance")

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

for name, component in instances.items():
    print("  %-8s %-4s at %9.3f %9.3f um" % (name, ORIENTS[component["orient"]], component["x"] / units,
                                             component["y"] / units))
if faults:
    details = "; ".join("%s: %d (%s)" % (group, len(items), items[0]) for group, items in faults.items())
    print("check_soc_place: FAIL %s" % details)
    sys.exit(1)
print("check_soc_place: PASS %d instances apart, notches free, %d pins each on their tracks, halo %.2f um, R90 refused"
      % (len(instances), len(pins), arguments.halo))
