#!/usr/bin/env python3
# ============================================================================
# check_slices.py : bit-slice registers against their spans and places
# ============================================================================

import argparse
import sys

from layout import Design, Library, indices, transform_rect

ORIENTS      = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}
BANK_GROUPS  = ("read_data", "align")
LANE_GROUPS  = ("patch_lane", "source_lane")
PIXEL_BITS   = 8

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--slices", required=True, help="intended places written by the slice script")
parser.add_argument("--reach", type=float, required=True, help="microns from a bank's pin edge")
arguments = parser.parse_args()

library = Library(arguments.lef)
design  = Design(arguments.layout)
row_height = min(b - a for a, b in zip(design.rows, design.rows[1:]))
faults  = []

registers = []
with open(arguments.slices) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        name, group, key, bit, x, y, orient = line.split()[:7]
        registers.append({"name": name, "group": group, "key": tuple(int(v) for v in key.split(",")),
                          "bit": int(bit), "x": int(x), "y": int(y), "orient": orient})

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

for register in registers:
    component = design.components.get(register["name"])
    if component is None:
        faults.append("%s missing" % register["name"])
        continue
    register["width"] = round(library.masters[component["master"]]["width"] * design.units)
    wanted = (register["x"], register["y"], ORIENTS[register["orient"]])
    found = (component["x"], component["y"], component["orient"])
    if found != wanted or component["status"] != "FIXED":
        faults.append("%s %s at %s, intended %s" % (register["name"], component["status"], found, wanted))
    register["x"], register["y"] = component["x"], component["y"]

# ----------------------------------------------------------------------------
# Bank spans and bit order
# ----------------------------------------------------------------------------

banks = []
for name, component in design.components.items():
    if library.is_macro(component["master"]) and name.startswith("u_patch_store."):
        master = library.masters[component["master"]]
        width = round(master["width"] * design.units)
        height = round(master["height"] * design.units)
        pins = {}
        for pin, rects in master["pins"].items():
            if pin.startswith(("rd_out[", "wd_in[")):
                pins[pin] = transform_rect([round(value * design.units) for value in rects[0]],
                                           component["x"], component["y"], component["orient"], width, height)
        banks.append((tuple(indices(name)), component, pins, width))
banks.sort()

bank_keys = sorted({register["key"] for register in registers if register["group"] in BANK_GROUPS})
if len(bank_keys) != len(banks):
    faults.append("%d banks with slice registers, %d patch macros" % (len(bank_keys), len(banks)))

reach = arguments.reach * design.units
for key, (macro_key, macro, pins, width) in zip(bank_keys, banks):
    low = min(rect[1] for rect in pins.values())
    high = max(rect[3] for rect in pins.values())
    upward = pins["rd_out[0]"][1] < pins["rd_out[255]"][1]
    pin_x = pins["rd_out[0]"][0]
    west = pin_x < macro["x"] + width / 2
    for group in BANK_GROUPS:
        members = sorted((r for r in registers if r["group"] == group and r["key"] == key), key=lambda r: r["bit"])
        previous = None
        for register in members:
            y, x = register["y"], register["x"]
            inside = low <= y and y + row_height <= high
            beside = (pin_x - reach <= x and x + register.get("width", 0) <= pin_x) if west \
                else (pin_x <= x and x <= pin_x + reach)
            if not inside or not beside:
                faults.append("%s outside the span of bank %s" % (register["name"], ",".join(map(str, macro_key))))
            if previous is not None and (y < previous if upward else y > previous):
                faults.append("%s out of bit order" % register["name"])
            previous = y

# ----------------------------------------------------------------------------
# SAD lanes: bits up each strip, strips in lane order, lanes top down
# ----------------------------------------------------------------------------

strips = {}
for register in registers:
    if register["group"] in LANE_GROUPS:
        strips.setdefault((register["key"], 0, register["bit"] // PIXEL_BITS), []).append(register)
    elif register["group"] == "partial_sum":
        strips.setdefault((register["key"], 1, 0), []).append(register)

positions = []
for strip_key in sorted(strips):
    members = sorted(strips[strip_key], key=lambda r: (r["group"] == "source_lane", r["bit"]))
    for lower, upper in zip(members, members[1:]):
        if upper["y"] <= lower["y"] or upper["x"] != lower["x"]:
            faults.append("%s out of bit order" % upper["name"])
    positions.append((strip_key, -members[-1]["y"], members[0]["x"]))

for (lower_key, lower_y, lower_x), (upper_key, upper_y, upper_x) in zip(positions, positions[1:]):
    if (upper_y, upper_x) <= (lower_y, lower_x):
        faults.append("strip %s before strip %s" % (upper_key, lower_key))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

groups = sorted({register["group"] for register in registers})
if not registers:
    faults.append("no slice registers in %s" % arguments.slices)
if faults:
    print("check_slices: FAIL %d faults in %d registers, first: %s" % (len(faults), len(registers), faults[0]))
    sys.exit(1)
print("check_slices: PASS %d registers (%s) at their places, in span and in bit order" % (
    len(registers), ", ".join(groups)))
