#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views as the SoC reads them
# ============================================================================

import argparse
import collections
import csv
import fnmatch
import re
import sys
import tomllib

from layout import Abstract, die_outline, overlap, plain, read_text

PIN_SIDES = [
    ("hint_*",     {"west"}),
    ("preq_*",     {"notch"}),
    ("patch_*",    {"notch"}),
    ("result_*",   {"east"}),
    ("*",          {"south"}),
]
VERTICAL_LAYER   = "M4"
HORIZONTAL_LAYER = "M5"
EPSILON          = 0.0005

# The SDC's uncertainties and derates. The model's arcs hold neither the
# uncertainty nor the far side's clock, so budgets count from the mean
# clock arrival, late in setup checks and early in hold checks, as the
# timer counts a delay given from a reference pin. The arcs hold the
# derates themselves.
SETUP_UNCERTAINTY = 20.0
HOLD_UNCERTAINTY  = 8.0
EARLY_DERATE      = 0.95
LATE_DERATE       = 1.05

# Every arc must lie this close to the routed layout's own timing. The
# writer's setup tables add up the effects of the clock and the data slew
# as if they were apart, which is up to 1.6 ps off where both are 20 ps. A
# derate left off one side moves an arc by 5% of its clock or data delay,
# 7 ps or more for the clock at FF.
ARC_TOLERANCE     = 2.0
ARC_KINDS         = {
    "setup":               ("setup", "setup_rising", "constraint"),
    "hold":                ("hold", "hold_rising", "constraint"),
    "clock_to_output_max": ("clock-to-output max", "rising_edge", "late"),
    "clock_to_output_min": ("clock-to-output min", "rising_edge", "early"),
    "clock_tree_min":      ("clock tree min", "min_clock_tree_path", "tree"),
    "clock_tree_max":      ("clock tree max", "max_clock_tree_path", "tree"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="top module and macro name")
parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the views come from")
parser.add_argument("--tech", required=True, help="technology LEF, for the layer order")
parser.add_argument("--lef", required=True)
parser.add_argument("--abstract-table", required=True, help="pins, OVERLAP and SIZE that the abstract must keep")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--arcs", nargs="+", required=True, help="the routed layout's port arcs, one table a corner")
parser.add_argument("--sdc", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--config", required=True, help="sign-off configuration, for the unread inputs")
parser.add_argument("--period", type=float, required=True, help="clock period, ps")
parser.add_argument("--top-layer", required=True, help="highest layer of the macro")
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--notch-reach", type=float, required=True, help="microns a notch pin may stand inside")
parser.add_argument("--slew", type=float, required=True, help="clock and data slew at the pins, ps")
parser.add_argument("--load", type=float, required=True, help="output load beyond the block's own net, fF")
parser.add_argument("--compare", help="sign-off timing folder of the functional mode, for a table of port slacks")
parser.add_argument("--ports", nargs="*", default=[], help="ports for the table")
arguments = parser.parse_args()

with open(arguments.config, "rb") as handle:
    config = tomllib.load(handle)

# Port budgets of the grade's functional mode, in the order of its limits
BUDGETS = []
for entry in [config] + [tomllib.load(open(path, "rb")) for path in config.get("include", [])]:
    for port in entry.get("timing", {}).get("port", []):
        if "func" in port.get("modes", []):
            BUDGETS.append((port["name"], round(1000.0 * port["input_ns"][1])))
if not BUDGETS or BUDGETS[-1][0] != "*":
    sys.exit("check_views: FAIL %s gives no functional port budgets ending in '*'" % arguments.config)


faults = {}
notes = []


def fault(view, message):
    faults.setdefault(view, []).append(message)


def first_match(table, name):
    return next(value for pattern, value in table if fnmatch.fnmatchcase(name, pattern))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

netlist_text = read_text(arguments.netlist)
module = re.search(r"^\s*module\s+(\S+)\s*\(", netlist_text, re.M)
if not module or module.group(1) != arguments.design:
    fault("netlist", "top module %s" % (module.group(1) if module else "missing"))

ports = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", netlist_text, re.M):
    for name in names.split(","):
        name = plain(name.strip())
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction

instances = {}
for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist_text, re.M):
    if master not in KEYWORDS:
        instances[plain(name)] = master

nets = set(ports)
for width, name in re.findall(r"^\s*wire\s+(\[\d+:\d+\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;", netlist_text, re.M):
    name = plain(name)
    if width:
        high, low = (int(value) for value in width.strip("[]").split(":"))
        nets.update("%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
    else:
        nets.add(name)
del netlist_text

inputs = sorted(name for name, direction in ports.items() if direction == "input")
outputs = sorted(name for name, direction in ports.items() if direction == "output")

# ----------------------------------------------------------------------------
# Netlist against the routed database
# ----------------------------------------------------------------------------

components = {}
with open(arguments.layout) as handle:
    inside = False
    for line in handle:
        if not inside:
            inside = line.startswith("COMPONENTS ")
            continue
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            components[plain(words[1])] = words[2]
missing = [name for name in instances if name not in components]
changed = [name for name in instances if name in components and components[name] != instances[name]]
if missing:
    fault("netlist", "%d instances not in the DEF (%s)" % (len(missing), missing[0]))
if changed:
    fault("netlist", "%d instances of another cell in the DEF (%s)" % (len(changed), changed[0]))
notes.append("netlist: %d ports, %d instances, all in the DEF's %d components" % (
    len(ports), len(instances), len(components)))

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

name_map = {}
spef_ports = {}
spef_nets = set()
spef_instances = set()
spef_design = None
section = None
with open(arguments.spef) as handle:
    for line in handle:
        if line.startswith("*DESIGN "):
            spef_design = line.split(None, 1)[1].strip().strip('"')
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            section = None
            key = line.split()[1]
            spef_nets.add(plain(name_map.get(key, key)))
        elif line.startswith("*I "):
            key = line.split()[1].rsplit(":", 1)[0]
            spef_instances.add(plain(name_map.get(key, key)))
        elif section == "map" and line.startswith("*"):
            key, name = line.split(None, 1)
            name_map[key] = name.strip()
        elif section == "ports" and line.strip():
            name, direction = line.split()[:2]
            spef_ports[plain(name_map.get(name, name))] = direction
if spef_design != arguments.design:
    fault("spef", "design %s" % spef_design)
spef_direction = {"I": "input", "O": "output", "B": "inout"}
if {name: spef_direction.get(direction) for name, direction in spef_ports.items()} != ports:
    fault("spef", "ports differ from the netlist's (%d against %d)" % (len(spef_ports), len(ports)))
unknown_nets = sorted(spef_nets - nets)
unknown_instances = sorted(spef_instances - set(instances))
if unknown_nets:
    fault("spef", "%d nets not in the netlist (%s)" % (len(unknown_nets), unknown_nets[0]))
if unknown_instances:
    fault("spef", "%d instances not in the netlist (%s)" % (len(unknown_instances), unknown_instances[0]))
notes.append("spef: %d nets and %d instances, every name in the netlist" % (len(spef_nets), len(spef_instances)))

# ----------------------------------------------------------------------------
# Abstract: outline, notch and layers
# ----------------------------------------------------------------------------

outline = die_outline(arguments.layout)
xs = [x for x, y in outline]
ys = [y for x, y in outline]
box = (min(xs), min(ys), max(xs), max(ys))
inner = [point for point in outline if point[0] not in (box[0], box[2]) and point[1] not in (box[1], box[3])]
if len(outline) != 6 or len(inner) != 1 or (box[2], box[3]) in outline:
    sys.exit("check_views: FAIL the DEF's die is not a rectangle less a north-east notch")
notch = (inner[0][0], inner[0][1], box[2], box[3])
outline_area = (box[2] - box[0]) * (box[3] - box[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])

tech = read_text(arguments.tech)
layer_order = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", tech, re.M)
routing = [name for name, kind in layer_order if kind == "ROUTING"]
names = [name for name, kind in layer_order]
above = set(names[names.index(arguments.top_layer) + 1:])

abstract = Abstract(arguments.lef, arguments.design)
width, height = box[2] - box[0], box[3] - box[1]
if not abstract.size or abs(abstract.size[0] - width) > EPSILON or abs(abstract.size[1] - height) > EPSILON:
    fault("lef", "SIZE %s, die %.3f by %.3f" % (abstract.size, width, height))


def rect_of(kind, values):
    if kind == "RECT":
        return tuple(values[:4])
    return (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))


def touches_notch(rect):
    return overlap(rect, (notch[0] + EPSILON, notch[1] + EPSILON, notch[2], notch[3]))


overlaps = [(kind, values) for layer, kind, values in abstract.obstructions if layer == "OVERLAP"]
if not overlaps:
    fault("lef", "no OVERLAP shape")
elif any(kind == "POLYGON" for kind, values in overlaps):
    corners = {(round(x, 3), round(y, 3)) for kind, values in overlaps for x, y in zip(values[0::2], values[1::2])}
    if len(overlaps) != 1 or corners != {(round(x, 3), round(y, 3)) for x, y in outline}:
        fault("lef", "OVERLAP polygon is not the die outline")
else:
    rects = [rect_of(kind, values) for kind, values in overlaps]
    area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
    if any(touches_notch(rect) for rect in rects) or abs(area - outline_area) > EPSILON:
        fault("lef", "OVERLAP rectangles do not make the die outline")

in_notch = {}
for layer, kind, values in abstract.obstructions:
    if layer == "OVERLAP":
        continue
    if layer in above or layer not in names:
        fault("lef", "obstruction on %s" % layer)
    if touches_notch(rect_of(kind, values)):
        in_notch[layer] = in_notch.get(layer, 0) + 1
for layer, count in in_notch.items():
    fault("lef", "%d obstructions on %s in the notch" % (count, layer))

# ----------------------------------------------------------------------------
# Abstract: pins on their edges and layers
# ----------------------------------------------------------------------------


def pin_side(rect):
    """Nearest outline edge: distance inside it, side and whether it runs vertically."""
    middle_x = (rect[0] + rect[2]) / 2
    middle_y = (rect[1] + rect[3]) / 2
    best = None
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if abs(x0 - x1) < EPSILON:
            distance = min(abs(rect[0] - x0), abs(rect[2] - x0)) \
                + max(0, min(y0, y1) - middle_y, middle_y - max(y0, y1))
            side = "west" if x0 == box[0] else "east" if x0 == box[2] else "notch"
            edge = ("x", x0)
        else:
            distance = min(abs(rect[1] - y0), abs(rect[3] - y0)) \
                + max(0, min(x0, x1) - middle_x, middle_x - max(x0, x1))
            side = "south" if y0 == box[1] else "north" if y0 == box[3] else "notch"
            edge = ("y", y0)
        if best is None or distance < best[0]:
            best = (distance, side, edge)
    return best


obstructions_by_layer = {}
for layer, kind, values in abstract.obstructions:
    obstructions_by_layer.setdefault(layer, []).append(rect_of(kind, values))

signal_pins = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
supply_pins = {name: pin for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")}
if set(signal_pins) != set(ports):
    extra = sorted(set(signal_pins) ^ set(ports))
    fault("lef", "%d pins differ from the netlist's ports (%s)" % (len(extra), extra[0]))

notch_reaches = []
blocked = []
for name, pin in sorted(signal_pins.items()):
    if not pin["shapes"]:
        fault("lef", "%s has no shape" % name)
        continue
    for layer, kind, values in pin["shapes"]:
        rect = rect_of(kind, values)
        distance, side, edge = pin_side(rect)
        allowed = first_match(PIN_SIDES, name)
        expected = VERTICAL_LAYER if edge[0] == "x" else HORIZONTAL_LAYER
        if touches_notch(rect) or rect[0] < box[0] - EPSILON or rect[1] < box[1] - EPSILON \
                or rect[2] > box[2] + EPSILON or rect[3] > box[3] + EPSILON:
            fault("lef", "%s outside the outline" % name)
        if side not in allowed:
            fault("lef", "%s on the %s edge" % (name, side))
        if layer != expected:
            fault("lef", "%s on %s, not %s" % (name, layer, expected))
        if side == "notch":
            notch_reaches.append(distance)
            if distance > arguments.notch_reach + EPSILON:
                fault("lef", "%s %.3f um inside the notch edge" % (name, distance))
        elif distance > EPSILON:
            fault("lef", "%s %.3f um inside the %s edge" % (name, distance, side))
        if edge[0] == "x":
            reach = (min(rect[0], edge[1]), rect[1], max(rect[2], edge[1]), rect[3])
        else:
            reach = (rect[0], min(rect[1], edge[1]), rect[2], max(rect[3], edge[1]))
        if any(overlap(reach, other) for other in obstructions_by_layer.get(layer, [])):
            blocked.append(name)
if blocked:
    fault("lef", "%d pins under an obstruction or with one between pin and edge (%s)" % (len(blocked), blocked[0]))

if not supply_pins:
    fault("lef", "no supply pins")
for name, pin in sorted(supply_pins.items()):
    layers = {layer for layer, kind, values in pin["shapes"]}
    if layers != {arguments.supply_layer}:
        fault("lef", "supply pin %s on %s" % (name, ", ".join(sorted(layers))))
    if any(touches_notch(rect_of(kind, values)) for layer, kind, values in pin["shapes"]):
        fault("lef", "supply pin %s in the notch" % name)

if notch_reaches:
    notes.append("lef: %d notch pins %.3f to %.3f um inside the notch edges" % (
        len(notch_reaches), min(notch_reaches), max(notch_reaches)))
notes.append("lef: SIZE %.3f by %.3f, notch %.3f %.3f free on every layer, %d signal pins free to their edges, %d supply pins" % (
    width, height, notch[0], notch[1], len(signal_pins), len(supply_pins)))

# ----------------------------------------------------------------------------
# Abstract against the committed table
# ----------------------------------------------------------------------------

# The SoC floorplan was made with the table's abstract, so every pin shape,
# the OVERLAP shapes and the SIZE must equal it to the nanometre. The other
# obstructions follow the routing and are not compared.
TABLE_COLUMNS = ["record", "name", "direction", "use", "layer", "shape", "coordinates"]


def nanometres(values):
    return tuple(round(value * 1000) for value in values)


def microns(values):
    return " ".join(("%.3f" % (value / 1000)).rstrip("0").rstrip(".") for value in values)


def shape_text(shape):
    layer, kind, values = shape
    words = [layer] if layer != "OVERLAP" else []
    words += [kind] if kind != "RECT" else []
    return " ".join(words + [microns(values)])


def shape_change(before, after, moved="moved"):
    lost = sorted((collections.Counter(before) - collections.Counter(after)).elements())
    gained = sorted((collections.Counter(after) - collections.Counter(before)).elements())
    more = max(len(lost), len(gained)) - 1
    if lost and gained:
        text = "%s from %s to %s" % (moved, shape_text(lost[0]), shape_text(gained[0]))
    elif lost:
        text = "lost %s" % shape_text(lost[0])
    else:
        text = "gained %s" % shape_text(gained[0])
    return text + (" and %d more shapes" % more if more > 0 else "")


table_size = None
table_overlaps = []
table_pins = {}
table_source = None
try:
    with open(arguments.abstract_table, newline="") as handle:
        table_lines = handle.read().splitlines()
except OSError as error:
    table_lines = []
    fault("abstract", "table %s unread (%s)" % (arguments.abstract_table, error.strerror))
if table_lines:
    header = re.match(r"# Generated by \S+ from (.*) \(sha256", table_lines[0])
    if header:
        table_source = header.group(1)
    rows = list(csv.reader(table_lines[1:]))
    if not header or not rows or rows[0] != TABLE_COLUMNS:
        fault("abstract", "table %s has no generated header and columns" % arguments.abstract_table)
        rows = [TABLE_COLUMNS]
    for number, row in enumerate(rows[1:], start=3):
        try:
            record, name, direction, use, layer, kind, coordinates = row
            values = nanometres(float(value) for value in coordinates.split())
        except ValueError:
            record = None
        if record == "size" and len(values) == 2:
            table_size = values
        elif record == "overlap" and values:
            table_overlaps.append((layer, kind, values))
        elif record == "pin" and values:
            pin = table_pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pin["shapes"].append((layer, kind, values))
        else:
            fault("abstract", "line %d of table %s unread" % (number, arguments.abstract_table))
    if table_size is None or not table_overlaps or not table_pins:
        fault("abstract", "table %s lacks SIZE, OVERLAP or pins" % arguments.abstract_table)

if table_size is not None:
    size = nanometres(abstract.size) if abstract.size else None
    if size != table_size:
        fault("abstract", "SIZE changed from %s to %s" % (
            " by ".join(microns(table_size).split()), " by ".join(microns(size).split()) if size else "none"))
if table_overlaps:
    built_overlaps = [(layer, kind, nanometres(values)) for layer, kind, values in abstract.obstructions
                      if layer == "OVERLAP"]
    if sorted(built_overlaps) != sorted(table_overlaps):
        fault("abstract", "OVERLAP %s" % shape_change(table_overlaps, built_overlaps, "changed"))
if table_pins:
    for name in sorted(set(table_pins) - set(abstract.pins)):
        fault("abstract", "pin %s missing" % name)
    for name in sorted(set(abstract.pins) - set(table_pins)):
        fault("abstract", "pin %s added" % name)
    for name in sorted(set(table_pins) & set(abstract.pins)):
        before, after = table_pins[name], abstract.pins[name]
        if (after["direction"], after["use"]) != (before["direction"], before["use"]):
            fault("abstract", "pin %s changed from %s %s to %s %s" % (
                name, before["direction"], before["use"], after["direction"], after["use"]))
        shapes = [(layer, kind, nanometres(values)) for layer, kind, values in after["shapes"]]
        if sorted(shapes) != sorted(before["shapes"]):
            fault("abstract", "pin %s %s" % (name, shape_change(before["shapes"], shapes)))
    if "abstract" not in faults:
        notes.append("abstract: %d pins, OVERLAP and SIZE as in %s (%s)" % (
            len(table_pins), arguments.abstract_table, table_source))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

sdc = read_text(arguments.sdc)
case_ports = set()
for value, pattern in re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]", sdc, re.M):
    case_ports.update(pattern.strip("{}").split())


def sdc_ports(pattern):
    found = set()
    for word in pattern.split():
        expression = re.compile(re.escape(word).replace(r"\*", ".*") + "$")
        found.update(name for name in ports if expression.match(name))
    return found


clock = re.search(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{?(\S+?)\}?\]", sdc, re.M)
if not clock or abs(float(clock.group(2)) - arguments.period) > 0.001 or clock.group(3) != "clk":
    fault("sdc", "no clock of %g ps on clk" % arguments.period)
if re.search(r"^\s*(source|read_sdc)\b|at_mean_arrival", sdc, re.M):
    fault("sdc", "reads another file or the helper")
if not re.search(r"^\s*set_propagated_clock\b", sdc, re.M):
    fault("sdc", "clock not propagated")
reference = re.search(r"^\s*set\s+outside\s+\[list\s+-clock\s+clk\s+-reference_pin\s+\[get_pins\s+\{(\S+)\}\]\]", sdc, re.M)
if not reference:
    fault("sdc", "port budgets not from a register's clock pin")
else:
    register, pin = reference.group(1).rsplit("/", 1)
    if register not in instances or pin != "CLK" or not re.match(r"S?DF", instances[register]):
        fault("sdc", "reference %s is no register clock pin of the netlist" % reference.group(1))
for check, value in (("-early", 0.95), ("-late", 1.05)):
    for kind in ("-cell_delay", "-net_delay"):
        if not re.search(r"^\s*set_timing_derate\s+%s\s+%.2f\s+%s\s*$" % (check, value, kind), sdc, re.M):
            fault("sdc", "no %s %s derate of %.2f" % (check, kind, value))
if len(re.findall(r"^\s*set_timing_derate\s+-(early\s+0\.90|late\s+1\.10)\s+-cell_delay\s+\[get_lib_cells", sdc, re.M)) != 2:
    fault("sdc", "no 10%% derate on the macros")

delays = {}
for command, kind, value, pattern in re.findall(
        r"^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$outside\s+-(max|min)\s+([\d.]+)\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]",
        sdc, re.M):
    direction = "input" if command == "set_input_delay" else "output"
    for name in sdc_ports(pattern.strip("{}")):
        if ports[name] != direction:
            fault("sdc", "%s delay on %s" % (direction, name))
        delays[(name, kind)] = float(value)
for name in ports:
    if name == "clk":
        continue
    budget = first_match(BUDGETS, name)
    if delays.get((name, "max")) != budget or delays.get((name, "min")) != 0:
        fault("sdc", "%s budget %s/%s, not %d/0" % (name, delays.get((name, "max")), delays.get((name, "min")), budget))
notes.append("sdc: clock %s ps, %d ports with budgets from %s" % (
    clock.group(2) if clock else "none", len({name for name, kind in delays}),
    reference.group(1) if reference else "no reference"))

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("}", ";"):
            if token == "}":
                stack.pop()
            index += 1
            continue
        follow = tokens[index + 1]
        if follow == ":":
            stack[-1]["attrs"][token] = tokens[index + 2].strip('"')
            index += 3
            continue
        if follow != "(":
            raise ValueError("unread Liberty token %s" % token)
        end = tokens.index(")", index + 2)
        values = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
        if end + 1 < len(tokens) and tokens[end + 1] == "{":
            group = {"type": token, "args": values, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            index = end + 2
        else:
            stack[-1]["attrs"][token] = values
            index = end + 1
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def lookup(table, templates, first, second=None):
    """Table value at an input slew or related-pin slew (first) and a load or
    constrained slew (second), linear between and clamped at the ends."""
    template = templates.get(table["args"][0], {"attrs": {}}) if table["args"] else {"attrs": {}}
    index_1 = numbers(table["attrs"].get("index_1", template["attrs"].get("index_1", ["0"])))
    index_2 = numbers(table["attrs"].get("index_2", template["attrs"].get("index_2", ["0"])))
    rows = [numbers([row]) for row in table["attrs"]["values"]]
    if len(rows) == 1 and len(index_2) > 1:
        rows = [rows[0]]
        index_1 = [0.0]
    if len(rows) == 1 and len(rows[0]) == len(index_1) and len(index_1) > 1 and len(index_2) <= 1:
        rows = [[value] for value in rows[0]]
        index_2 = [0.0]

    def position(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        value = min(max(value, axis[0]), axis[-1])
        for at in range(len(axis) - 1):
            if value <= axis[at + 1]:
                return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])
        return len(axis) - 2, len(axis) - 1, 1.0

    row_a, row_b, row_share = position(index_1, first)
    column_a, column_b, column_share = position(index_2, second if second is not None else 0.0)
    low = rows[row_a][column_a] + (rows[row_a][column_b] - rows[row_a][column_a]) * column_share
    high = rows[row_b][column_a] + (rows[row_b][column_b] - rows[row_b][column_a]) * column_share
    return low + (high - low) * row_share


unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input" for name in entry["names"]}

# The layout's arcs, timed with both derates at the check's slew and load
references = {}
for path in arguments.arcs:
    try:
        lines = read_text(path).splitlines()
    except OSError as error:
        fault("arcs", "table %s unread (%s)" % (path, error.strerror))
        continue
    point = re.match(r"# corner (\w+) slew ([\d.]+) load ([\d.]+)$", lines[1]) if len(lines) > 3 else None
    if not point or lines[2].split("\t") != ["port", "arc", "rise", "fall"]:
        fault("arcs", "table %s has no corner, slew, load and columns" % path)
        continue
    if float(point.group(2)) != arguments.slew or float(point.group(3)) != arguments.load:
        fault("arcs", "table %s timed at %s ps and %s fF" % (path, point.group(2), point.group(3)))
    table = {}
    for number, line in enumerate(lines[3:], start=4):
        try:
            name, kind, rise, fall = line.split("\t")
            if kind not in ARC_KINDS:
                raise ValueError(kind)
            table[(name, kind)] = {edge: None if text == "-" else float(text)
                                   for edge, text in (("rise", rise), ("fall", fall))}
        except ValueError:
            fault("arcs", "line %d of %s unread" % (number, path))
    references[point.group(1)] = (path, table)

libraries = {}
for path in arguments.liberty:
    raw = read_text(path)
    arrival = re.search(r"Mean clock arrival at the registers:\s*([-\d.]+)\s*ps", raw)
    root = parse_liberty(raw)
    library = root["groups"][0]
    corner = library["args"][0].rsplit("_", 1)[-1]
    view = "liberty_" + corner
    templates = {group["args"][0]: group for group in library["groups"] if group["type"].endswith("_template")}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["args"][0] != arguments.design:
        fault(view, "no single cell %s" % arguments.design)
        continue
    if library["attrs"].get("time_unit") != "1ps" or library["attrs"].get("capacitive_load_unit") != ["1", "fF"]:
        fault(view, "units are not ps and fF")
    if not arrival:
        fault(view, "no mean clock arrival in the header")
        continue
    mean = float(arrival.group(1))

    pins = {}

    def collect(group):
        for member in group["groups"]:
            if member["type"] == "pin":
                pins[member["args"][0]] = member
            elif member["type"] == "bus":
                collect(member)
    collect(cells[0])

    if set(pins) != set(ports):
        extra = sorted(set(pins) ^ set(ports))
        fault(view, "%d pins differ from the netlist's ports (%s)" % (len(extra), extra[0]))
    for name, pin in pins.items():
        if name in ports and pin["attrs"].get("direction") != ports[name]:
            fault(view, "%s is %s" % (name, pin["attrs"].get("direction")))

    def arcs(name, kind):
        return [group for group in pins.get(name, {"groups": []})["groups"]
                if group["type"] == "timing" and group["attrs"].get("timing_type") == kind
                and group["attrs"].get("related_pin", "clk") == "clk"]

    def worst(groups, tables, first, second, pick):
        values = [lookup(table, templates, first, second)
                  for group in groups for table in group["groups"] if table["type"] in tables]
        return pick(values) if values else None

    # The load axis of a clock-to-output table is the whole net, the block's
    # own part of it given as the pin's capacitance.
    def net_load(name):
        return float(pins[name]["attrs"].get("capacitance", 0)) + arguments.load

    clock_pin = pins.get("clk", {"attrs": {}})
    earliest = worst(arcs("clk", "min_clock_tree_path"), ("cell_rise",), arguments.slew, None, min)
    latest = worst(arcs("clk", "max_clock_tree_path"), ("cell_rise",), arguments.slew, None, max)
    if clock_pin["attrs"].get("clock") != "true" or earliest is None or latest is None:
        fault(view, "clk is no clock with clock tree paths")
    elif not earliest <= mean <= latest:
        fault(view, "mean clock arrival %.1f ps outside the tree's %.1f to %.1f" % (mean, earliest, latest))
    if not arcs("clk", "minimum_period") or not arcs("clk", "min_pulse_width"):
        fault(view, "clk has no period or pulse-width check")

    # Margins against the budgets, with the far side's minimum delays at zero
    early, late = mean * EARLY_DERATE, mean * LATE_DERATE
    margins = {"input setup": [], "input hold": [], "output setup": [], "output hold": []}
    port_margins = {}
    no_arcs = []
    for name in inputs:
        if name == "clk":
            continue
        setup = worst(arcs(name, "setup_rising"), ("rise_constraint", "fall_constraint"),
                      arguments.slew, arguments.slew, max)
        hold = worst(arcs(name, "hold_rising"), ("rise_constraint", "fall_constraint"),
                     arguments.slew, arguments.slew, max)
        if name in case_ports or name in unread:
            continue
        if setup is None or hold is None:
            no_arcs.append(name)
            continue
        budget = first_match(BUDGETS, name)
        port_margins[(name, "setup")] = arguments.period - SETUP_UNCERTAINTY - budget - late - setup
        port_margins[(name, "hold")] = early - hold - HOLD_UNCERTAINTY
        margins["input setup"].append((port_margins[(name, "setup")], name))
        margins["input hold"].append((port_margins[(name, "hold")], name))
    for name in outputs:
        groups = arcs(name, "rising_edge")
        early_groups = [group for group in groups if "sdf_cond" in group["attrs"]]
        late_groups = [group for group in groups if "sdf_cond" not in group["attrs"]]
        if not early_groups or not late_groups:
            no_arcs.append(name)
            continue
        load = net_load(name)
        latest_out = worst(late_groups, ("cell_rise", "cell_fall"), arguments.slew, load, max)
        earliest_out = worst(early_groups, ("cell_rise", "cell_fall"), arguments.slew, load, min)
        budget = first_match(BUDGETS, name)
        port_margins[(name, "setup")] = late + arguments.period - SETUP_UNCERTAINTY - budget - latest_out
        port_margins[(name, "hold")] = earliest_out - early - HOLD_UNCERTAINTY
        margins["output setup"].append((port_margins[(name, "setup")], name))
        margins["output hold"].append((port_margins[(name, "hold")], name))
    if no_arcs:
        fault(view, "%d ports without their arcs (%s)" % (len(no_arcs), no_arcs[0]))
    summary = []
    for kind, values in margins.items():
        if not values:
            fault(view, "no %s arcs" % kind)
            continue
        least = min(values)
        summary.append("%s %+.1f (%s)" % (kind, least[0], least[1]))
        if least[0] < 0:
            fault(view, "%s %.1f ps over its budget at %s" % (kind, -least[0], least[1]))
    notes.append("%s: clock tree %.1f to %.1f ps, mean arrival %.1f ps; least margins in ps: %s" % (
        view, earliest or 0, latest or 0, mean, ", ".join(summary)))
    libraries[corner] = port_margins

    # Every arc against the layout's own timing, but for the ports already
    # found without their arcs
    if corner not in references:
        fault(view, "no table of the layout's arcs at the %s corner" % corner)
        continue
    table_path, table = references[corner]
    built = {}
    for name, pin in pins.items():
        if name in no_arcs:
            continue
        for group in pin["groups"]:
            if group["type"] != "timing":
                continue
            for kind, (title, timing_type, side) in ARC_KINDS.items():
                if group["attrs"].get("timing_type") != timing_type:
                    continue
                if side in ("early", "late") and ("sdf_cond" in group["attrs"]) != (side == "early"):
                    continue
                if side == "constraint":
                    second = arguments.slew
                elif side == "tree":
                    second = None
                else:
                    second = net_load(name)
                for edge in ("rise", "fall"):
                    wanted = "%s_constraint" % edge if side == "constraint" else "cell_%s" % edge
                    for table_group in group["groups"]:
                        if table_group["type"] == wanted:
                            arc = built.setdefault((name, kind), {"rise": None, "fall": None})
                            arc[edge] = lookup(table_group, templates, arguments.slew, second)
    unmatched = sorted(key for key in set(built) ^ set(table) if key[0] not in no_arcs)
    unmatched += sorted(key for key in set(built) & set(table)
                        if [value is None for value in built[key].values()] != [value is None for value in table[key].values()])
    if unmatched:
        fault(view, "%d arcs not in both the view and %s (%s %s)" % (len(unmatched), table_path, *unmatched[0]))
    differences = {}
    for key in sorted(set(built) & set(table)):
        for edge in ("rise", "fall"):
            if built[key][edge] is not None and table[key][edge] is not None:
                differences.setdefault(key[1], []).append((built[key][edge] - table[key][edge], key[0], edge))
    largest = []
    for kind, (title, timing_type, side) in ARC_KINDS.items():
        values = differences.get(kind, [])
        if not values:
            fault(view, "no %s arcs to compare" % title)
            continue
        difference, name, edge = max(values, key=lambda value: abs(value[0]))
        largest.append("%s %+.1f (%s %s)" % (title, difference, name, edge))
        off = sum(abs(value[0]) > ARC_TOLERANCE for value in values)
        if off:
            fault(view, "%d of %d %s arcs off the layout's by more than %.1f ps" % (
                off, len(values), title, ARC_TOLERANCE))
    notes.append("%s against %s: %d arcs; largest differences in ps: %s" % (
        view, table_path, sum(len(values) for values in differences.values()), ", ".join(largest)))

# ----------------------------------------------------------------------------
# Port slacks against the sign-off run
# ----------------------------------------------------------------------------

if arguments.compare:
    print("%-18s %-6s %-6s %10s %10s" % ("port", "corner", "check", "sign-off", "Liberty"))
    for corner, folder in (("slow", "SS"), ("fast", "FF")):
        if corner not in libraries:
            continue
        signoff = {}
        with open("%s/%s/sta.tsv" % (arguments.compare, folder)) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                side, kind, slack, end, start = fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]
                port = start if kind in ("setup", "hold") else end
                if port in ports:
                    key = (port, "setup" if side == "max" else "hold")
                    signoff[key] = min(signoff.get(key, slack), slack)
        for name in arguments.ports:
            for check in ("setup", "hold"):
                signed = signoff.get((name, check))
                margin = libraries[corner].get((name, check))
                print("%-18s %-6s %-6s %10s %10s" % (name, corner, check,
                                                      "-" if signed is None else "%.1f" % signed,
                                                      "-" if margin is None else "%.1f" % margin))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

for note in notes:
    print("  " + note)
if faults:
    details = "; ".join("%s: %d (%s)" % (view, len(items), items[0]) for view, items in faults.items())
    print("check_views: FAIL %s" % details)
    sys.exit(1)
print("check_views: PASS lef, abstract against its table, liberty %s with every arc within %.1f ps of the layout's, "
      "sdc, netlist and spef" % (" and ".join(sorted(libraries)), ARC_TOLERANCE))
