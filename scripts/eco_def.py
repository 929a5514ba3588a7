#!/usr/bin/env python3
# ============================================================================
# eco_def.py : low-net pruning and net splicing in DEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7"), "VIA78": ("M7", "M8"), "VIA89": ("M8", "M9")}
LOW_LAYERS = {"M1", "M2", "M3"}


def fail(message):
    print(f"eco_def: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Net entries
# ----------------------------------------------------------------------------

def net_entries(lines):
    """Start and end line of every entry of the NETS section, by net name."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            name = line.split()[1]
            start = number
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            name = None
    if not inside:
        fail("no NETS section")
    return entries


def parse_routing(text):
    """Elements of a net's routing: layer, points, via, patch."""
    if "+ ROUTED" not in text:
        return text, []
    head, routing = text.split("+ ROUTED", 1)
    routing = routing.rstrip().rstrip(";")
    elements = []
    for part in re.split(r"\bNEW\b", routing):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points, via, patch = [], None, None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                last = points[-1] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    fail(f"a point with an extension is not handled: {part.strip()}")
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                patch = tuple(int(value) for value in tokens[index + 2:close])
                index = close + 1
            elif token in VIA_LAYERS:
                via = token
                index += 1
            else:
                fail(f"unread routing word {token} in: {part.strip()}")
        elements.append({"layer": layer, "points": points, "via": via, "patch": patch})
    return head, elements


# ----------------------------------------------------------------------------
# Pruning of a low net's branches to freed pins
# ----------------------------------------------------------------------------

def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def prune(elements, kept_boxes, freed_boxes):
    """Drops the wiring that leads only to pins no longer on the net."""
    edges = []
    for number, element in enumerate(elements):
        layer, points = element["layer"], element["points"]
        for first, second in zip(points, points[1:]):
            edges.append({"element": number, "kind": "wire", "layer": layer, "ends": [first, second]})
        if element["via"]:
            bottom, top = VIA_LAYERS[element["via"]]
            edges.append({"element": number, "kind": "via", "layer": element["via"],
                          "nodes": [(bottom, points[-1]), (top, points[-1])]})

    # Wires split where another shape's point meets them
    points_by_layer = defaultdict(set)
    for element in elements:
        for point in element["points"]:
            points_by_layer[element["layer"]].add(point)
        if element["via"]:
            points_by_layer[VIA_LAYERS[element["via"]][1]].add(element["points"][-1])
    split = []
    for edge in edges:
        if edge["kind"] != "wire":
            split.append(edge)
            continue
        (x1, y1), (x2, y2) = edge["ends"]
        cuts = [(x1, y1), (x2, y2)]
        for (x, y) in points_by_layer[edge["layer"]]:
            between = (x1 == x2 == x and min(y1, y2) < y < max(y1, y2)) or \
                      (y1 == y2 == y and min(x1, x2) < x < max(x1, x2))
            if between:
                cuts.append((x, y))
        cuts.sort(key=lambda point: (abs(point[0] - x1) + abs(point[1] - y1)))
        for first, second in zip(cuts, cuts[1:]):
            split.append(dict(edge, ends=[first, second], nodes=[(edge["layer"], first), (edge["layer"], second)]))
    edges = split

    # Some flops have pin shapes on M2 as well as M1
    terminals = set()
    for edge in edges:
        for layer, point in edge["nodes"]:
            if layer in ("M1", "M2") and any(inside(box, point) for box in kept_boxes):
                terminals.add((layer, point))

    alive = [True] * len(edges)
    degree = defaultdict(int)
    for edge in edges:
        for node in edge["nodes"]:
            degree[node] += 1
    changed = True
    while changed:
        changed = False
        for number, edge in enumerate(edges):
            if not alive[number]:
                continue
            for node in edge["nodes"]:
                if degree[node] == 1 and node not in terminals:
                    alive[number] = False
                    for other in edge["nodes"]:
                        degree[other] -= 1
                    changed = True
                    break

    # Every pin that stays must still be reached
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            node = parent[node]
        return node

    for number, edge in enumerate(edges):
        if alive[number]:
            first, second = edge["nodes"]
            parent[root(first)] = root(second)
    if len({root(node) for node in terminals}) > 1:
        fail("the pruned wiring no longer joins every pin that stays")

    for number, edge in enumerate(edges):
        if alive[number] and any(layer == "M1" and inside(box, point)
                                 for layer, point in edge["nodes"] for box in freed_boxes):
            fail("wiring that stays still lands on a freed pin")

    removed = [edge for number, edge in enumerate(edges) if not alive[number]]
    return edges, alive, removed, degree, terminals


def write_routing(elements, edges, alive, degree, terminals):
    """Routing text of the surviving pieces, element by element."""
    pieces = []
    for number, element in enumerate(elements):
        layer = element["layer"]
        mine = [(edge, alive[index]) for index, edge in enumerate(edges) if edge["element"] == number]
        if all(state for _, state in mine) and mine:
            pieces.append(format_element(layer, element["points"], element["via"], element["patch"]))
            continue
        wires = [edge for edge, state in mine if state and edge["kind"] == "wire"]
        via_alive = any(state for edge, state in mine if edge["kind"] == "via")
        run = []
        for edge in wires:
            if run and run[-1] == edge["ends"][0]:
                run.append(edge["ends"][1])
            else:
                if run:
                    pieces.append(format_element(layer, run, None, None))
                run = list(edge["ends"])
        last = element["points"][-1]
        if run:
            ends_here = run[-1] == last
            pieces.append(format_element(layer, run, element["via"] if via_alive and ends_here else None, None))
            if via_alive and not ends_here:
                pieces.append(format_element(layer, [last], element["via"], None))
        elif via_alive:
            pieces.append(format_element(layer, [last], element["via"], None))
        if element["patch"] and not mine:
            node = (layer, element["points"][0])
            if degree[node] > 0 or node in terminals:
                pieces.append(format_element(layer, element["points"], None, element["patch"]))
    return pieces


def format_element(layer, points, via, patch):
    text = layer + " " + " ".join(f"( {x} {y} )" for x, y in points)
    if patch:
        text += " RECT ( " + " ".join(str(value) for value in patch) + " )"
    if via:
        text += " " + via
    return text


def pruned_entry(text, kept_boxes, freed_boxes):
    head, elements = parse_routing(text)
    if not elements:
        return text, []
    edges, alive, removed, degree, terminals = prune(elements, kept_boxes, freed_boxes)
    pieces = write_routing(elements, edges, alive, degree, terminals)
    lines = [head.rstrip() + "\n"]
    for number, piece in enumerate(pieces):
        word = "+ ROUTED" if number == 0 else "NEW"
        lines.append(f"      {word} {piece}\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return "".join(lines), removed


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def read_pins(path):
    boxes = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            boxes[words[0]].append(tuple(int(value) for value in words[3:7]))
    return boxes


def prepare(arguments):
    with open(arguments.edited) as handle:
        lines = handle.readlines()
    entries = net_entries(lines)
    kept = read_pins(arguments.kept)
    freed = read_pins(arguments.freed)
    output = list(lines)
    report = []
    for net in sorted(freed, key=lambda name: entries[name][0], reverse=True):
        start, end = entries[net]
        text, removed = pruned_entry("".join(lines[start:end]), kept[net], freed[net])
        high = [edge for edge in removed
                if (edge["kind"] == "wire" and edge["layer"] not in LOW_LAYERS)
                or (edge["kind"] == "via" and VIA_LAYERS[edge["layer"]][1] not in LOW_LAYERS)]
        if high:
            fail(f"{net}: a branch to a freed pin runs on {high[0]['layer']}")
        output[start:end] = [text]
        wires = sum(1 for edge in removed if edge["kind"] == "wire")
        vias = sum(1 for edge in removed if edge["kind"] == "via")
        report.append(f"{net}: {len(freed[net])} pins freed, {wires} wire pieces and {vias} vias cut, all on M1 to M3")
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    for line in sorted(report):
        print("eco_def: " + line)
    print(f"eco_def: PASS {len(report)} low nets pruned into {arguments.output}")


def splice(arguments):
    with open(arguments.base) as handle:
        lines = handle.readlines()
    with open(arguments.routed) as handle:
        routed_lines = handle.readlines()
    with open(arguments.nets) as handle:
        nets = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    entries = net_entries(lines)
    routed = net_entries(routed_lines)
    output = list(lines)
    for net in sorted(nets, key=lambda name: entries.get(name, (0, 0))[0], reverse=True):
        if net not in entries or net not in routed:
            fail(f"net {net} is missing from the {'base' if net not in entries else 'routed'} DEF")
        text = "".join(routed_lines[slice(*routed[net])])
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
        if "+ ROUTED" not in text and pins > 1:
            fail(f"net {net} has {pins} pins and no wiring in the routed DEF")
        start, end = entries[net]
        output[start:end] = [text]
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print(f"eco_def: PASS {len(nets)} nets spliced into {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--edited", required=True)
    step.add_argument("--kept", required=True)
    step.add_argument("--freed", required=True)
    step.add_argument("--output", required=True)
    step = commands.add_parser("splice")
    step.add_argument("--base", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"prepare": prepare, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
