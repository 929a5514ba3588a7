#!/usr/bin/env python3
# ============================================================================
# gds_layers.py : GDS checksums and changes, layer by layer
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FLOW_HOME  = os.environ.get("FLOW_HOME", "")
LAYER_FILE = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyp")
TECH_FILE  = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyt")
VIA_PREFIX = "VIA_"
SHOWN      = 5

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

checksum = commands.add_parser("checksum", help="write the layer checksums of a GDS")
checksum.add_argument("gds")
checksum.add_argument("--output", help="checksum file, else standard output")

verify = commands.add_parser("verify", help="check a GDS against a checksum file")
verify.add_argument("gds")
verify.add_argument("--against", required=True, help="checksum file")

compare = commands.add_parser("compare", help="changed layers, cells and windows of two GDS")
compare.add_argument("base")
compare.add_argument("new")
compare.add_argument("--window", type=float, default=10.0, help="window size in um, grid at the die origin")
compare.add_argument("--output", help="list of changed windows")
compare.add_argument("--layers", default=LAYER_FILE, help="layer properties file with the layer names")
compare.add_argument("--tech", default=TECH_FILE, help="technology file with the LEF/DEF layer map")

for command in (checksum, verify, compare):
    command.add_argument("--via-prefix", default=VIA_PREFIX, help="name prefix of the DEF reader's via cells")
arguments = parser.parse_args()

command_line = "gds_layers.py " + " ".join(sys.argv[1:])


def give_up(message):
    print("gds_layers: FAIL %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Canonical records
# ----------------------------------------------------------------------------

# Every record is one text line, so a layer's checksum is the hash of its
# sorted records and depends neither on the stream's record order nor on its
# time stamps. The DEF reader puts every via into a cell of its own and
# places it in the top cell, so a rerouted net changes instances, not shapes.
# Via placements in the top cell are therefore recorded under each layer of
# their via cell, and the hierarchy holds every other instance.

def read_layout(path):
    if not os.path.isfile(path):
        give_up("no GDS %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up("cannot read %s (%s)" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        give_up("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def layer_key(info):
    return (info.layer, info.datatype)


def key_text(key):
    return "%d/%d" % key


def placement_text(instance):
    if instance.is_complex():
        return str(instance.cplx_trans)
    return str(instance.trans)


def shape_text(shape):
    if shape.is_text():
        text = shape.text
        return "%s size=%d font=%d halign=%s valign=%s" % (shape, text.size, text.font, text.halign, text.valign)
    return str(shape)


class Records:
    def __init__(self, path, via_prefix):
        self.path = path
        self.layout, self.top = read_layout(path)
        self.dbu = self.layout.dbu
        self.keys = {index: layer_key(self.layout.get_info(index)) for index in self.layout.layer_indexes()}
        self.via_cells = {cell.cell_index() for cell in self.layout.each_cell()
                          if cell.name.startswith(via_prefix) and cell.is_leaf()}

        # Via placements of the top cell
        self.vias = []
        for instance in self.top.each_inst():
            array = instance.cell_inst
            if array.cell_index not in self.via_cells:
                continue
            name = self.layout.cell(array.cell_index).name
            for member in (array.each_cplx_trans() if array.is_complex() else array.each_trans()):
                self.vias.append((array.cell_index, member, "%s\tvia %s %s" % (self.top.name, name, member)))

        self.via_layers = {}
        for index in self.via_cells:
            cell = self.layout.cell(index)
            self.via_layers[index] = {self.keys[layer] for layer in self.keys if not cell.shapes(layer).is_empty()}
        self.via_records = {}
        for via, member, text in self.vias:
            for key in self.via_layers[via]:
                self.via_records.setdefault(key, []).append(text)

    def layers(self):
        keys = set()
        for cell in self.layout.each_cell():
            for index, key in self.keys.items():
                if not cell.shapes(index).is_empty():
                    keys.add(key)
        return keys

    def layer(self, key):
        records = []
        for index, found in self.keys.items():
            if found != key:
                continue
            for cell in self.layout.each_cell():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                prefix = cell.name + "\t"
                records.extend(prefix + shape_text(shape) for shape in shapes.each())
        records.extend(self.via_records.get(key, []))
        return records

    def hierarchy(self):
        records = []
        for cell in self.layout.each_cell():
            records.append("cell %s" % cell.name)
            for instance in cell.each_inst():
                array = instance.cell_inst
                if cell.cell_index() == self.top.cell_index() and array.cell_index in self.via_cells:
                    continue
                text = "%s\t%s %s" % (cell.name, self.layout.cell(array.cell_index).name, placement_text(array))
                if array.is_regular_array():
                    text += " array %s %s %d %d" % (array.a, array.b, array.na, array.nb)
                if instance.has_prop_id():
                    text += " props=%s" % sorted(instance.properties().items())
                records.append(text)
        return records

    # Shapes of a record in top cell coordinates, as polygons
    def geometry(self, key, wanted):
        found = []
        top_prefix = self.top.name + "\t"
        for index, layer in self.keys.items():
            if layer != key:
                continue
            for shape in self.top.shapes(index).each():
                text = top_prefix + shape_text(shape)
                if text in wanted:
                    if shape.is_text():
                        point = shape.text.trans.disp
                        found.append(db.Polygon(db.Box(point, point)))
                    else:
                        found.append(shape.polygon)
            for via, member, text in self.vias:
                if text not in wanted:
                    continue
                for shape in self.layout.cell(via).shapes(index).each():
                    if shape.polygon is not None:
                        found.append(shape.polygon.transformed(member))
        return found


def digest(records):
    records.sort()
    hasher = hashlib.sha256()
    for record in records:
        hasher.update(record.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def checksums(records):
    table = {"dbu": "%.9g" % records.dbu, "top": records.top.name}
    lines = {}
    for key in sorted(records.layers()):
        layer = records.layer(key)
        lines[key_text(key)] = (len(layer), digest(layer))
    hierarchy = records.hierarchy()
    lines["hierarchy"] = (len(hierarchy), digest(hierarchy))
    return table, lines


def write_checksums(handle, table, lines):
    handle.write("# %s\n" % command_line)
    for name, value in table.items():
        handle.write("%-10s %s\n" % (name, value))
    handle.write("%-10s %9s  %s\n" % ("# layer", "records", "sha256"))
    for name, (count, value) in lines.items():
        handle.write("%-10s %9d  %s\n" % (name, count, value))


def read_checksums(path):
    table, lines = {}, {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) == 2:
                    table[fields[0]] = fields[1]
                elif len(fields) == 3:
                    lines[fields[0]] = (int(fields[1]), fields[2])
                else:
                    give_up("cannot read line '%s' of %s" % (line.strip(), path))
    except (OSError, ValueError) as error:
        give_up("cannot read %s (%s)" % (path, error))
    if not lines or "hierarchy" not in lines:
        give_up("no layer checksums in %s" % path)
    return table, lines


# ----------------------------------------------------------------------------
# Checksum and verify
# ----------------------------------------------------------------------------

if arguments.command == "checksum":
    table, lines = checksums(Records(arguments.gds, arguments.via_prefix))
    if arguments.output:
        with open(arguments.output, "w") as handle:
            write_checksums(handle, table, lines)
    else:
        write_checksums(sys.stdout, table, lines)
    records = sum(count for count, _ in lines.values())
    print("gds_layers: %d layers and the hierarchy, %d records of %s%s" % (
        len(lines) - 1, records, arguments.gds, " in " + arguments.output if arguments.output else ""),
        file=sys.stderr if not arguments.output else sys.stdout)
    sys.exit(0)

if arguments.command == "verify":
    expected_table, expected = read_checksums(arguments.against)
    table, lines = checksums(Records(arguments.gds, arguments.via_prefix))
    differ = []
    for name in sorted(set(expected) | set(lines)):
        if name not in lines:
            differ.append("%s missing" % name)
        elif name not in expected:
            differ.append("%s extra (%d records)" % (name, lines[name][0]))
        elif lines[name] != expected[name]:
            differ.append("%s differs (%d records, %d expected)" % (name, lines[name][0], expected[name][0]))
    for name in sorted(set(expected_table) | set(table)):
        if expected_table.get(name) != table.get(name):
            differ.append("%s %s, %s expected" % (name, table.get(name), expected_table.get(name)))
    if differ:
        for line in differ:
            print("  %s" % line)
        print("gds_layers: FAIL %s against %s: %s" % (arguments.gds, arguments.against,
                                                      ", ".join(line.split()[0] for line in differ)))
        sys.exit(1)
    print("gds_layers: PASS %s equals %s in %d layers and the hierarchy" % (
        arguments.gds, arguments.against, len(lines) - 1))
    sys.exit(0)


# ----------------------------------------------------------------------------
# Layer names and levels
# ----------------------------------------------------------------------------

def read_layer_names(layer_file, tech_file):
    names = {}
    try:
        root = ElementTree.parse(layer_file).getroot()
        for properties in root.iter("properties"):
            source = re.match(r"(\d+)/(\d+)", properties.findtext("source", ""))
            name = re.match(r"\s*\d+\s*/\s*\d+\s+(.*)", properties.findtext("name", ""))
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
        with open(tech_file) as handle:
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", handle.read()):
                names.setdefault((int(layer), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        give_up("cannot read the layer map (%s)" % error)
    if not names:
        give_up("no layer names in %s" % layer_file)
    return names


# M1 to M9, V1 to V9 and the pad stand at or above the first metal. V0 and
# every front-end layer, the threshold and boundary layers included, count
# as base layers, and so does a layer that the map does not name.
def above_first_metal(name):
    match = re.match(r"(?i)(M|V)(\d+)\b", name or "")
    return bool(match and int(match.group(2)) >= 1) or (name or "").lower().startswith("pad")


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

names = read_layer_names(arguments.layers, arguments.tech)
base = Records(arguments.base, arguments.via_prefix)
new = Records(arguments.new, arguments.via_prefix)
if base.dbu != new.dbu:
    give_up("database units differ (%g and %g)" % (base.dbu, new.dbu))
if base.top.name != new.top.name:
    give_up("top cells differ (%s and %s)" % (base.top.name, new.top.name))

top = base.top.name
size = int(round(arguments.window / base.dbu))


def window_box(i, j):
    return db.Box(i * size, j * size, (i + 1) * size, (j + 1) * size)


def windows_of(polygon):
    box = polygon.bbox()
    if box.width() == 0 or box.height() == 0:
        return {(box.left // size, box.bottom // size)}
    held = set()
    region = db.Region(polygon)
    for i in range(box.left // size, -(-box.right // size)):
        for j in range(box.bottom // size, -(-box.top // size)):
            if not (region & db.Region(window_box(i, j))).is_empty():
                held.add((i, j))
    return held


base_cells = {cell.name for cell in base.layout.each_cell()}
via_names = {base.layout.cell(index).name for index in base.via_cells} | \
            {new.layout.cell(index).name for index in new.via_cells}
changed = {}
windows = {}
cell_changes = {}
new_vias = set()

for key in sorted(base.layers() | new.layers()):
    before = collections.Counter(base.layer(key))
    after = collections.Counter(new.layer(key))
    added = list((after - before).elements())
    removed = list((before - after).elements())
    del before, after
    if not added and not removed:
        continue
    changed[key] = (len(added), len(removed))

    # Changes outside the top cell
    top_added, top_removed = set(), set()
    for records, top_set, side in ((added, top_added, "added"), (removed, top_removed, "removed")):
        for record in records:
            cell = record.split("\t", 1)[0]
            if cell == top:
                top_set.add(record)
            elif cell in via_names and cell not in base_cells:
                new_vias.add(cell)
            else:
                cell_changes.setdefault(cell, set()).add(key)

    # Windows of the changed shapes
    for records, source in ((top_added, new), (top_removed, base)):
        if not records:
            continue
        for polygon in source.geometry(key, records):
            for window in windows_of(polygon):
                windows.setdefault(window, set()).add(key)

hierarchy_before = collections.Counter(base.hierarchy())
hierarchy_after = collections.Counter(new.hierarchy())
hierarchy_added = sorted((hierarchy_after - hierarchy_before).elements())
hierarchy_removed = sorted((hierarchy_before - hierarchy_after).elements())

# New via cells are definitions for added wiring, not a changed hierarchy.
hierarchy_added = [record for record in hierarchy_added
                   if not (record.startswith("cell ") and record[5:] in new_vias)]


def layer_name(key):
    return names.get(key, "?")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print("Changed layers of %s against %s:" % (arguments.new, arguments.base))
print("  %-8s %-14s %9s %9s" % ("layer", "name", "added", "removed"))
for key, (added, removed) in changed.items():
    print("  %-8s %-14s %9d %9d" % (key_text(key), layer_name(key), added, removed))
if not changed:
    print("  none")

faults = []
base_layers = [key for key in changed if not above_first_metal(layer_name(key))]
if base_layers:
    faults.append("layers below M1 changed: %s" % ", ".join("%s %s" % (key_text(key), layer_name(key))
                                                           for key in base_layers))
if cell_changes:
    shown = sorted(cell_changes)[:SHOWN]
    faults.append("%d cells other than %s changed: %s" % (len(cell_changes), top, ", ".join(
        "%s (%s)" % (cell, " ".join(key_text(key) for key in sorted(cell_changes[cell]))) for cell in shown)))
if hierarchy_added or hierarchy_removed:
    faults.append("hierarchy changed: %d instances or cells added, %d removed (%s)" % (
        len(hierarchy_added), len(hierarchy_removed),
        "; ".join((hierarchy_added + hierarchy_removed)[:SHOWN]).replace("\t", " ")))
if new_vias:
    print("New via cells: %s" % " ".join(sorted(new_vias)))

masks = [layer_name(key).split()[0] for key in changed if key[1] == 0 and above_first_metal(layer_name(key))]
print("Masks cut again: %s" % (" ".join(masks) if masks else "none"))

print("Changed windows of %g um (%d):" % (arguments.window, len(windows)))
print("  %4s %4s  %-19s  %s" % ("i", "j", "lower left (um)", "layers"))
for (i, j), keys in sorted(windows.items()):
    print("  %4d %4d  %8.2f %8.2f  %s" % (i, j, i * arguments.window, j * arguments.window,
                                           " ".join(key_text(key) for key in sorted(keys))))

if arguments.output:
    with open(arguments.output, "w") as handle:
        handle.write("# %s\n" % command_line)
        handle.write("window %g\n" % arguments.window)
        handle.write("# %4s %4s  %s\n" % ("i", "j", "layers"))
        for (i, j), keys in sorted(windows.items()):
            handle.write("  %4d %4d  %s\n" % (i, j, " ".join(key_text(key) for key in sorted(keys))))

for fault in faults:
    print("  %s" % fault)
summary = "%d layers changed (%s), %d windows" % (
    len(changed), ", ".join("%s %s" % (key_text(key), layer_name(key)) for key in changed) or "none", len(windows))
if faults:
    print("gds_layers: FAIL %s; %s" % (summary, "; ".join(fault.split(":")[0] for fault in faults)))
    sys.exit(1)
print("gds_layers: PASS %s, none below M1, in %s alone, hierarchy unchanged" % (summary, top))
