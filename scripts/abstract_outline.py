#!/usr/bin/env python3
# ============================================================================
# abstract_outline.py : cuts the abstract to the L outline
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
parser.add_argument("--def", dest="layout", required=True, help="routed DEF with the die outline")
parser.add_argument("--tech", required=True, help="technology LEF")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

UNITS = 1000


def dbu(text):
    return round(float(text) * UNITS)


def microns(value):
    return ("%.3f" % (value / UNITS)).rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------------

# Only the head of the DEF is read, up to its die area.
with open(arguments.layout) as handle:
    head = ""
    for line in handle:
        head += line
        if "DIEAREA" in line:
            break
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head).group(1))
die = re.search(r"DIEAREA\s+(.*?);", head).group(1)
outline = [(round(int(x) * UNITS / units), round(int(y) * UNITS / units))
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
xs = [x for x, y in outline]
ys = [y for x, y in outline]
box = (min(xs), min(ys), max(xs), max(ys))
if len(outline) != 6 or (box[2], box[3]) in outline:
    sys.exit("abstract_outline: die is not a rectangle less a north-east notch")
inner = next(point for point in outline if point[0] not in (box[0], box[2]) and point[1] not in (box[1], box[3]))
notch = (inner[0], inner[1], box[2], box[3])


def clip(rect):
    """Parts of a rectangle outside the notch."""
    x0, y0, x1, y1 = rect
    if x1 <= notch[0] or y1 <= notch[1]:
        return [rect]
    parts = []
    if x0 < notch[0]:
        parts.append((x0, y0, notch[0], y1))
    if y0 < notch[1]:
        parts.append((max(x0, notch[0]), y0, x1, notch[1]))
    return parts


def subtract(rect, cut):
    """Parts of a rectangle outside another."""
    if rect[2] <= cut[0] or cut[2] <= rect[0] or rect[3] <= cut[1] or cut[3] <= rect[1]:
        return [rect]
    parts = []
    if rect[0] < cut[0]:
        parts.append((rect[0], rect[1], cut[0], rect[3]))
    if cut[2] < rect[2]:
        parts.append((cut[2], rect[1], rect[2], rect[3]))
    low, high = max(rect[0], cut[0]), min(rect[2], cut[2])
    if rect[1] < cut[1]:
        parts.append((low, rect[1], high, cut[1]))
    if cut[3] < rect[3]:
        parts.append((low, cut[3], high, rect[3]))
    return parts


def channel(rect, space):
    """The pin with its way in from the nearest outline edge, one spacing
    wider on each side, which no obstruction may cover."""
    best = None
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1 and min(y0, y1) <= (rect[1] + rect[3]) / 2 <= max(y0, y1):
            distance = min(abs(rect[0] - x0), abs(rect[2] - x0))
            way = (min(x0, rect[0]), rect[1] - space, max(x0, rect[2]), rect[3] + space)
        elif y0 == y1 and min(x0, x1) <= (rect[0] + rect[2]) / 2 <= max(x0, x1):
            distance = min(abs(rect[1] - y0), abs(rect[3] - y0))
            way = (rect[0] - space, min(y0, rect[1]), rect[2] + space, max(y0, rect[3]))
        else:
            continue
        if best is None or distance < best[0]:
            best = (distance, way)
    return best[1]


# ----------------------------------------------------------------------------
# Layers that the top's placer and router read
# ----------------------------------------------------------------------------

with open(arguments.tech) as handle:
    tech = handle.read()
layers = re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", tech, re.S | re.M)
kept = {name for name, body in layers if re.search(r"TYPE\s+(ROUTING|CUT)\s*;", body)}
spacing = {}
for name, body in layers:
    rule = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    if rule:
        spacing[name] = dbu(rule.group(1))

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

with open(arguments.lef) as handle:
    text = handle.read()
lines = text.splitlines()

# The writer grows every shape into the obstructions, the pins' own too,
# so each signal pin gets its way in from the edge cut free again.
channels = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
    if re.search(r"USE\s+(POWER|GROUND)", body):
        continue
    layer = None
    for kind, values in re.findall(r"(LAYER|RECT)\s+([^;]*);", body):
        if kind == "LAYER":
            layer = values.split()[0]
        else:
            rect = tuple(dbu(value) for value in values.split())
            channels.setdefault(layer, []).append(channel(rect, spacing.get(layer, 0)))

output = ["# " + "=" * 76,
          "# bluebottle_mcf.lef : abstract of the routed macro, from make views",
          "# " + "=" * 76]
in_obstruction = False
layer = None
shapes = {}
order = []
dropped = 0
for line in lines:
    if line.startswith("# generated-by"):
        continue
    words = line.split()
    if not in_obstruction:
        if words[:1] == ["OBS"]:
            in_obstruction = True
            continue
        output.append(line)
        continue
    if words[:1] == ["END"]:
        in_obstruction = False
        for name, ways in channels.items():
            for way in ways:
                shapes[name] = [part for rect in shapes.get(name, []) for part in subtract(rect, way)]
        output.append("  OBS")
        output.append("    LAYER OVERLAP ;")
        output.append("      POLYGON " + " ".join("%s %s" % (microns(x), microns(y)) for x, y in outline) + " ;")
        for name in order:
            if not shapes[name]:
                continue
            output.append("    LAYER %s ;" % name)
            for rect in shapes[name]:
                output.append("      RECT  " + " ".join(microns(value) for value in rect) + " ;")
        output.append("  END")
        continue
    if words[:1] == ["LAYER"]:
        layer = words[1]
        if layer not in shapes:
            shapes[layer] = []
            order.append(layer)
        continue
    if words[:1] != ["RECT"] or len(words) != 6:
        sys.exit("abstract_outline: unread obstruction line: %s" % line.strip())
    if layer not in kept:
        dropped += 1
        continue
    shapes[layer].extend(clip(tuple(dbu(value) for value in words[1:5])))

with open(arguments.output, "w") as handle:
    handle.write("\n".join(output) + "\n")
print("abstract_outline: notch %s %s to %s %s left free, %d pin ways cut free, %d implant and base shapes left out" % (
    microns(notch[0]), microns(notch[1]), microns(notch[2]), microns(notch[3]),
    sum(len(ways) for ways in channels.values()), dropped))
