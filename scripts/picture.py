#!/usr/bin/env python3
# ============================================================================
# picture.py : small picture of the routed layout and its cells
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from layout import Design, Library, section

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800, help="pixels")
parser.add_argument("--used", help="spares that a change connects, one instance name a line")
arguments = parser.parse_args()

library = Library(arguments.lef)
design  = Design(arguments.layout)
units   = design.units

# ----------------------------------------------------------------------------
# Classes, in drawing order
# ----------------------------------------------------------------------------

# Synthesis keeps register names but not those of the logic, so registers
# are coloured by unit and every other cell is grey.
CLASSES = [
    # key            legend                     fill       frame
    ("die",          None,                      "#f6f6f2", "#f6f6f2"),
    ("macros",       "SRAM macros",             "#ebe5d0", "#9a8c60"),
    ("straps",       "M7 supply straps",        "#aab6ca", "#aab6ca"),
    ("cells",        "other cells",             "#cccccc", "#cccccc"),
    ("u_hint_in",    "hint input",              "#d62728", "#d62728"),
    ("u_cluster",    "clustering",              "#3b75c4", "#3b75c4"),
    ("u_luma_queue", "luma queue",              "#2ca02c", "#2ca02c"),
    ("u_sched",      "scheduler",               "#9467bd", "#9467bd"),
    ("u_patch_in",   "patch input",             "#ff9f1c", "#ff9f1c"),
    ("patch_slices", "patch store slices",      "#8c4a1a", "#8c4a1a"),
    ("sad_tree",     "SAD adder tree",          "#f5a0cc", "#f5a0cc"),
    ("sad_slices",   "SAD array slices",        "#d4157f", "#d4157f"),
    ("u_search",     "search",                  "#b8b820", "#b8b820"),
    ("u_result_out", "result output",           "#17becf", "#17becf"),
    ("spares",       "spare cell clusters",     "#000000", "#000000"),
    ("used_spares",  "spares in use",           "#ffffff", "#000000"),
    ("pins",         "signal pins",             "#101010", "#101010"),
    ("trunk",        "clock trunk and taps",    "#e8e800", "#000000"),
    ("outline",      None,                      None,      "#505050"),
    ("labels",       None,                      "#202020", "#202020"),
    ("notes",        None,                      "#808080", "#808080"),
]
LEGEND_ORDER = ["u_hint_in", "u_cluster", "u_luma_queue", "u_sched",
                "u_patch_in", "patch_slices", "sad_slices", "sad_tree",
                "u_search", "u_result_out", "spares", "used_spares", "cells", "macros",
                "straps", "pins", "trunk"]

PATCH_SLICE = re.compile(r"^u_patch_store\..*\.(read_data_q|align_q)\[")
SAD_SLICE   = re.compile(r"^u_sad_array\..*\.(patch_lane_q|source_lane_q|partial_sum_q)\[")
REGISTER    = re.compile(r"^(SDF|DFF)")
PHYSICAL    = ("DECAP", "FILLER", "TAPCELL")

TRUNK_REGIONS  = ("west", "north", "south", "result", "edge")
TRUNK_HOPS     = 3
TRUNK_BRANCHES = [["clock_trunk_%s_%d" % (region, hop) for hop in range(TRUNK_HOPS + 1)]
                  for region in TRUNK_REGIONS] + [["clock_sram_feed"]]
TRUNK_CELLS    = {"clock_trunk_root"} | {name for branch in TRUNK_BRANCHES for name in branch}

used = set()
if arguments.used:
    with open(arguments.used) as handle:
        used = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

keys    = [key for key, *_ in CLASSES]
regions = {key: db.Region() for key in keys}
counts  = dict.fromkeys(keys, 0)


def cell_class(name, master):
    if name in used:
        return "used_spares"
    if name.startswith("spare_"):
        return "spares"
    if PATCH_SLICE.match(name):
        return "patch_slices"
    if SAD_SLICE.match(name):
        return "sad_slices"
    if not REGISTER.match(master):
        return "cells"
    unit = name.split(".")[0]
    if unit == "u_sad_array":
        return "sad_tree"
    return unit if unit.startswith("u_") and unit in regions else "cells"


outline = db.Polygon([db.Point(x, y) for x, y in design.outline])
regions["die"].insert(outline)
regions["outline"].insert(outline)

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------

macro_groups = {}
trunk_centres = {}
for name, component in design.components.items():
    master = library.masters.get(component["master"])
    if master is None or component["x"] is None or component["master"].startswith(PHYSICAL):
        continue
    width  = round(master["width"] * units)
    height = round(master["height"] * units)
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = db.Box(component["x"], component["y"], component["x"] + width, component["y"] + height)

    if library.is_macro(component["master"]):
        key = "macros"
        group = re.sub(r"\.g_bank\[\d+\].*|\.g_tile\[\d+\].*", "", name)
        macro_groups.setdefault(group, db.Region()).insert(box)
    else:
        key = cell_class(name, component["master"])
    if name in TRUNK_CELLS:
        trunk_centres[name] = box.center()

    # A spare is a few sites wide, so it is drawn a micron larger to show
    # at the picture's scale.
    if key == "spares":
        box = box.enlarged(round(0.6 * units), round(0.6 * units))
    elif key == "used_spares":
        box = box.enlarged(round(1.5 * units), round(1.5 * units))
    regions[key].insert(box)
    counts[key] += 1

# ----------------------------------------------------------------------------
# Supply straps and signal pins
# ----------------------------------------------------------------------------

stripe = re.compile(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
for width, x0, y0, x1, y1 in stripe.findall(section(design.text, "SPECIALNETS")):
    half = int(width) // 2
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    regions["straps"].insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                    max(x0, x1) + half, max(y0, y1) + half))
    counts["straps"] += 1

# A pin is far narrower than a pixel, so it is drawn as a bar along its
# edge, which shows each interface's span.
reach = round(0.8 * units)
for pin in design.pins.values():
    if pin is None:
        continue
    regions["pins"].insert(db.Box(*pin["rect"]).enlarged(reach, reach))
    counts["pins"] += 1
regions["pins"] &= db.Region(outline)

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# Each branch is drawn as straight lines from the root through its cells in
# order, not along its routed wires, with a dot on the tap.
missing = sorted(TRUNK_CELLS - set(trunk_centres))
if missing:
    sys.exit("picture: trunk cells %s not placed in %s" % (", ".join(missing), arguments.layout))

trunk_width = round(2.0 * units)
tap_radius  = round(3.5 * units)


def tap_dot(centre):
    return db.Polygon.ellipse(db.Box(centre, centre).enlarged(tap_radius, tap_radius), 32)


for branch in TRUNK_BRANCHES:
    points = [trunk_centres["clock_trunk_root"]] + [trunk_centres[name] for name in branch]
    regions["trunk"].insert(db.Path(points, trunk_width, trunk_width // 2, trunk_width // 2))
    counts["trunk"] += 1
    if branch[-1].endswith("_%d" % TRUNK_HOPS):
        regions["trunk"].insert(tap_dot(points[-1]))

expected = ("macros", "patch_slices", "sad_slices", "spares", "straps", "pins") + (("used_spares",) if used else ())
missing = [key for key in expected if counts[key] == 0]
if missing:
    sys.exit("picture: no %s found in %s" % (", ".join(missing), arguments.layout))

# ----------------------------------------------------------------------------
# Macro names
# ----------------------------------------------------------------------------

# Each name goes on every macro of its group, on the widest run of abutting
# macros, or word by word down each column where the macros are narrower
# than the name.
MACRO_NAMES = {
    "u_cluster":              ("hint tile",   "each"),
    "u_luma_queue":           ("luma queue",  "stacked"),
    "u_patch_store.g_set[0]": ("patch set 0", "widest"),
    "u_patch_store.g_set[1]": ("patch set 1", "widest"),
}


def label(text, x, y, align):
    shape = db.Text(text, db.Trans(x, y))
    shape.halign = align
    shape.valign = db.VAlign.VAlignCenter
    return shape


labels = []
for group, region in macro_groups.items():
    if group not in MACRO_NAMES:
        continue
    name, place = MACRO_NAMES[group]
    runs = sorted(region.merged().each(), key=lambda polygon: -polygon.bbox().width())
    if place == "widest":
        runs = runs[:1]
    middle = region.bbox().center().y
    for run in runs:
        center = run.bbox().center()
        text = name
        if place == "stacked":
            text = name.split()[0] if center.y > middle else name.split()[-1]
        labels.append(label(text, center.x, center.y, db.HAlign.HAlignCenter))

# Notch
notch = (db.Region(outline.bbox()) - db.Region(outline)).bbox().center()
notes = [label("notch for the", notch.x, notch.y + round(3 * units), db.HAlign.HAlignCenter),
         label("reference cache", notch.x, notch.y - round(3 * units), db.HAlign.HAlignCenter)]

# ----------------------------------------------------------------------------
# Legend below the die
# ----------------------------------------------------------------------------

# The label font is drawn in pixels, about 8 to a character, so the columns
# are sized in pixels and turned into database units by the picture's scale.
die_box  = outline.bbox()
margin   = round(3 * units)
scale    = (die_box.width() + 2 * margin) / arguments.width
swatch   = round(8 * scale)
line     = round(15 * scale)
rows     = 4
x        = die_box.left + round(4 * scale)
top_edge = die_box.bottom - margin - round(6 * scale)
legends  = {key: legend for key, legend, *_ in CLASSES}
for first in range(0, len(LEGEND_ORDER), rows):
    column = LEGEND_ORDER[first:first + rows]
    for row, key in enumerate(column):
        y = top_edge - row * line
        width = swatch
        if key == "trunk":
            width = 3 * swatch
            tap = db.Point(x + width - tap_radius, y - swatch // 2)
            regions[key].insert(db.Path([db.Point(x, tap.y), tap], trunk_width))
            regions[key].insert(tap_dot(tap))
            notes.append(label("straight lines", x + width + round(5 * scale), y - swatch // 2 - line,
                               db.HAlign.HAlignLeft))
        else:
            regions[key].insert(db.Box(x, y - swatch, x + swatch, y))
        labels.append(label(legends[key], x + width + round(5 * scale), y - swatch // 2, db.HAlign.HAlignLeft))
    x += round((max(len(legends[key]) for key in column) * 8 + 20) * scale)
legend_bottom = top_edge - (rows - 1) * line - swatch

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(re.search(r"^DESIGN\s+(\S+)", design.text, re.M).group(1))
for number, key in enumerate(keys, 1):
    layer = layout.layer(number, 0)
    top.shapes(layer).insert(regions[key].merged())
    for text in {"labels": labels, "notes": notes}.get(key, []):
        top.shapes(layer).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
for number, (key, legend, fill, frame) in enumerate(CLASSES, 1):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.frame_color = int(frame[1:], 16)
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

frame_box = db.Box(die_box.left - margin, legend_bottom - margin, die_box.right + margin, die_box.top + margin)
height = round(arguments.width * frame_box.height() / frame_box.width())
view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0,
                             db.DBox(frame_box) * layout.dbu, False)

drawn = ", ".join("%s %d" % (key, count) for key, count in counts.items() if count)
print("picture: %s, %d by %d pixels, %s" % (arguments.out, arguments.width, height, drawn))
