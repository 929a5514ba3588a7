#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : outline, notch, pins, macros, layers and chains
# ============================================================================

import argparse
import fnmatch
import re
import sys

from layout import Design, Library, overlap, polygon_area

PIN_SIDES = [
    ("hint_*",     {"west"}),
    ("preq_*",     {"notch"}),
    ("patch_*",    {"notch"}),
    ("result_*",   {"east"}),
    ("clk",        {"south"}),
    ("rst_n",      {"south"}),
    ("scan_en",    {"south"}),
    ("test_mode",  {"south"}),
    ("scan_in*",   {"south"}),
    ("scan_out*",  {"south"}),
]
VERTICAL_LAYER   = "M4"
HORIZONTAL_LAYER = "M5"
MACRO_ORIENTS    = {"N", "S", "FN", "FS"}
SPARE            = re.compile(r"^spare_\d+_\d+_[a-z]+\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--settings", required=True, help="the flow's make settings")
parser.add_argument("--chains", required=True, help="chain order written by the stitch")
parser.add_argument("--top-layer", required=True, help="highest signal layer")
parser.add_argument("--utilization", type=float, required=True, help="starting target, percent")
parser.add_argument("--growth", type=float, required=True, help="points allowed above it")
arguments = parser.parse_args()

library = Library(arguments.lef)
design  = Design(arguments.layout)
faults  = {}


def fault(check, message):
    faults.setdefault(check, []).append(message)


def microns(value):
    return value / design.units


# ----------------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------------

outline = design.outline
xs = [x for x, y in outline]
ys = [y for x, y in outline]
box = (min(xs), min(ys), max(xs), max(ys))
corners = {(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])}
missing = corners - set(outline)
notch = None
if len(outline) != 6 or missing != {(box[2], box[3])}:
    fault("outline", "die is not a rectangle less a north-east notch")
else:
    corner = missing.pop()
    inner = [point for point in outline if point[0] not in (box[0], box[2]) and point[1] not in (box[1], box[3])]
    notch = (min(corner[0], inner[0][0]), min(corner[1], inner[0][1]),
             max(corner[0], inner[0][0]), max(corner[1], inner[0][1]))


def component_box(name):
    component = design.components[name]
    master = library.masters.get(component["master"])
    if master is None or component["x"] is None:
        return None
    width = round(master["width"] * design.units)
    height = round(master["height"] * design.units)
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# ----------------------------------------------------------------------------
# Utilization inside the outline
# ----------------------------------------------------------------------------

# Spares occupy rows like any cell, so they count in the utilization, and
# their own share is given beside it.
cell_area = 0.0
spare_area = 0.0
spare_count = 0
for name, component in design.components.items():
    master = library.masters.get(component["master"])
    if master is None:
        fault("utilization", "no LEF for %s" % component["master"])
        continue
    if library.is_physical(component["master"]):
        continue
    cell_area += master["width"] * master["height"]
    if SPARE.match(name):
        spare_area += master["width"] * master["height"]
        spare_count += 1
outline_area = polygon_area(outline) / design.units ** 2
utilization = 100.0 * cell_area / outline_area
spare_share = 100.0 * spare_area / outline_area
if utilization < arguments.utilization or utilization > arguments.utilization + arguments.growth:
    fault("utilization", "%.1f%% outside %.0f to %.0f%%" % (
        utilization, arguments.utilization, arguments.utilization + arguments.growth))

# ----------------------------------------------------------------------------
# Notch: no cell, macro, pin or wire
# ----------------------------------------------------------------------------

vias = dict(library.vias)
vias.update(design.vias())
if notch:
    for name in design.components:
        shape = component_box(name)
        if shape and overlap(shape, notch):
            fault("notch", "cell %s" % name)
    for name, pin in design.pins.items():
        if pin and overlap(pin["rect"], notch):
            fault("notch", "pin %s" % name)
    for kind in ("NETS", "SPECIALNETS"):
        for net, layers, shape in design.wires(kind, vias):
            if overlap(shape, notch) or (shape[0] == shape[2] and notch[0] < shape[0] < notch[2]
                                         and notch[1] < shape[1] < notch[3]):
                fault("notch", "%s wire of %s on %s" % (kind.lower(), net, layers[0]))

# ----------------------------------------------------------------------------
# Pin edges and layers
# ----------------------------------------------------------------------------


# A pin belongs to the outline edge that its shape touches; distance is
# zero for a pin on the edge.
def pin_side(rect):
    middle_x = (rect[0] + rect[2]) / 2
    middle_y = (rect[1] + rect[3]) / 2
    best = None
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            distance = min(abs(rect[0] - x0), abs(rect[2] - x0)) \
                + max(0, min(y0, y1) - middle_y, middle_y - max(y0, y1))
            side = "west" if x0 == box[0] else "east" if x0 == box[2] else "notch"
            vertical = True
        else:
            distance = min(abs(rect[1] - y0), abs(rect[3] - y0)) \
                + max(0, min(x0, x1) - middle_x, middle_x - max(x0, x1))
            side = "south" if y0 == box[1] else "north" if y0 == box[3] else "notch"
            vertical = False
        if best is None or distance < best[0]:
            best = (distance, side, vertical)
    return best


for name, pin in sorted(design.pins.items()):
    if pin is None:
        fault("pins", "%s not placed" % name)
        continue
    sides = next((allowed for pattern, allowed in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
    distance, side, vertical = pin_side(pin["rect"])
    if sides is None:
        fault("pins", "%s has no side in the plan" % name)
    elif side not in sides:
        fault("pins", "%s on the %s edge" % (name, side))
    elif distance > 0:
        fault("pins", "%s %.3f um inside the %s edge" % (name, microns(distance), side))
    layer = VERTICAL_LAYER if vertical else HORIZONTAL_LAYER
    if pin["layer"] != layer:
        fault("pins", "%s on %s, not %s" % (name, pin["layer"], layer))

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

macros = [name for name, component in design.components.items() if library.is_macro(component["master"])]
for name in macros:
    orient = design.components[name]["orient"]
    if orient not in MACRO_ORIENTS:
        fault("macros", "%s in %s" % (name, orient))

# ----------------------------------------------------------------------------
# Routing layers, in the layout and in the flow's settings
# ----------------------------------------------------------------------------

allowed = set(library.layers[:library.layers.index(arguments.top_layer) + 1])
above = set(library.layers) - allowed
for net, layers, shape in design.wires("NETS", vias):
    if above & set(layers):
        fault("layers", "%s routed on %s" % (net, "/".join(layers)))
        break

settings = {}
with open(arguments.settings) as handle:
    for line in handle:
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
for name in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
    if settings.get(name) not in allowed:
        fault("layers", "%s = %s" % (name, settings.get(name)))
if (settings.get("IO_PLACER_H"), settings.get("IO_PLACER_V")) != (VERTICAL_LAYER, HORIZONTAL_LAYER):
    fault("pins", "pin layers set to %s and %s" % (settings.get("IO_PLACER_H"), settings.get("IO_PLACER_V")))
if settings.get("CORE_UTILIZATION") != "%g" % arguments.utilization:
    fault("utilization", "CORE_UTILIZATION = %s" % settings.get("CORE_UTILIZATION"))

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

chains = {}
with open(arguments.chains) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance = line.split()[:3]
        chains.setdefault(int(chain), []).append(instance)

scan_ports = len([name for name in design.pins if name.startswith("scan_in[")])
lengths = [len(chains[chain]) for chain in sorted(chains)]
listed = [instance for chain in chains.values() for instance in chain]
scan_flops = {name for name, component in design.components.items()
              if component["master"].startswith("SDF") and not SPARE.match(name)}
if len(chains) != scan_ports or sorted(chains) != list(range(scan_ports)):
    fault("chains", "%d chains for %d scan inputs" % (len(chains), scan_ports))
if lengths and max(lengths) - min(lengths) > 1:
    fault("chains", "lengths %d to %d" % (min(lengths), max(lengths)))
if len(listed) != len(set(listed)) or set(listed) != scan_flops:
    fault("chains", "%d flops in chains, %d scan flops in the layout" % (len(set(listed)), len(scan_flops)))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

figures = "utilization %.1f%% (target %.0f%%), spares %d cells of %.1f um2 (%.2f%% of the outline), %d pins, " \
          "%d macros, %d chains of %s flops" % (
              utilization, arguments.utilization, spare_count, spare_area, spare_share, len(design.pins),
              len(macros), len(chains), "%d to %d" % (min(lengths), max(lengths)) if lengths else "no")
if faults:
    details = "; ".join("%s: %d (%s)" % (check, len(items), items[0]) for check, items in faults.items())
    print("check_floorplan: FAIL %s; %s" % (details, figures))
    sys.exit(1)
print("check_floorplan: PASS %s" % figures)
