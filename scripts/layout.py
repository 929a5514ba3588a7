# ============================================================================
# layout.py : DEF and LEF reading for the layout checks
# ============================================================================

import gzip
import re

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.units = 1000
        self.masters = {}
        self.layers = []
        self.vias = {}
        for path in paths:
            self.read(read_text(path))

    def read(self, text):
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                self.layers.append(match.group(1))
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            self.vias[match.group(1)] = re.findall(r"LAYER\s+(\S+)", match.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            pins = {}
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                rects = [tuple(float(value) for value in rect.split())
                         for rect in re.findall(r"RECT\s+([-\d.\s]+);", pin.group(2))]
                pins[pin.group(1)] = rects
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = (direction.group(1) if direction else "",
                                            use.group(1) if use else "SIGNAL")
            self.masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "directions": directions,
            }

    def is_macro(self, master):
        return self.masters.get(master, {}).get("class", "").startswith("BLOCK")

    def is_physical(self, master):
        return self.masters.get(master, {}).get("class") in ("CORE SPACER", "CORE WELLTAP")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def section(text, name):
    match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


class Design:
    def __init__(self, path):
        text = read_text(path)
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+(.*?);", text).group(1)
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.outline = points
        self.rows = sorted({int(y) for y in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)})

        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            head = statement.split()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            self.components[plain(head[1])] = {
                "master": head[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }

        self.pins = {}
        for statement in statements(section(text, "PINS")):
            name = plain(statement.split()[1])
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not layer or not place:
                self.pins[name] = None
                continue
            rect = transform_rect([int(layer.group(v)) for v in range(2, 6)],
                                  int(place.group(2)), int(place.group(3)), place.group(4))
            self.pins[name] = {"layer": layer.group(1), "rect": rect}

        self.text = text

    def nets(self):
        """Connections and use of every net in NETS, as name: (pins, use)."""
        found = {}
        for statement in statements(section(self.text, "NETS")):
            head = statement.split("+", 1)
            name = plain(head[0].split()[1])
            pins = [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            found[name] = (pins, use.group(1) if use else "SIGNAL")
        return found

    def vias(self):
        """Layers of the vias that the DEF defines itself."""
        found = {}
        for statement in statements(section(self.text, "VIAS")):
            name = statement.split()[1]
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            found[name] = list(layers.groups()) if layers else re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement)
        return found

    def wires(self, name, vias):
        """Routed shapes of NETS or SPECIALNETS as (net, layers, box)."""
        for statement in statements(section(self.text, name)):
            net = plain(statement.split()[1])
            for path in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
                tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                x = y = None
                skip = False
                for token in tokens[1:]:
                    if token.startswith("("):
                        values = token.strip("() ").split()
                        if skip:
                            skip = False
                            if x is not None and len(values) == 4:
                                yield net, [layer], (x + int(values[0]), y + int(values[1]),
                                                     x + int(values[2]), y + int(values[3]))
                            continue
                        x = x if values[0] == "*" else int(values[0])
                        y = y if values[1] == "*" else int(values[1])
                        points.append((x, y))
                    elif token == "RECT":
                        skip = True
                    elif token in vias and x is not None:
                        yield net, vias[token], (x, y, x, y)
                if points:
                    yield net, [layer], _box(points)


def _box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def transform_rect(rect, x, y, orient, width=0, height=0):
    """A rectangle of a cell or pin, placed at x, y with a DEF orientation;
    width and height are the cell's size for the mirrored orientations."""
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise ValueError("orientation %s" % orient)
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def indices(name):
    return [int(index) for index in re.findall(r"\[(\d+)\]", name)]


# ----------------------------------------------------------------------------
# Die outline and abstract of a hardened block
# ----------------------------------------------------------------------------

def die_outline(path):
    """Die polygon in microns, read from the head of a DEF."""
    head = ""
    with open(path) as handle:
        for line in handle:
            head += line
            if "DIEAREA" in line:
                break
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head).group(1))
    die = re.search(r"DIEAREA\s+(.*?);", head).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


class Abstract:
    """One MACRO of a LEF, with its shapes by layer in microns."""

    def __init__(self, path, name):
        text = read_text(path)
        match = re.search(r"^MACRO\s+%s\s*\n(.*?)^END\s+%s\b" % (re.escape(name), re.escape(name)), text, re.S | re.M)
        if not match:
            raise ValueError("no MACRO %s in %s" % (name, path))
        body = match.group(1)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        self.size = (float(size.group(1)), float(size.group(2))) if size else None
        self.pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            self.pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "shapes": self.shapes(pin.group(2)),
            }
        obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
        self.obstructions = self.shapes(obstruction.group(1)) if obstruction else []

    @staticmethod
    def shapes(text):
        """(layer, kind, values) for each RECT or POLYGON, in order."""
        found = []
        layer = None
        for statement in re.finditer(r"(LAYER|RECT|POLYGON)\s+([^;]*);", text):
            kind, values = statement.groups()
            if kind == "LAYER":
                layer = values.split()[0]
                continue
            numbers = [float(value) for value in values.split() if not value.isalpha()]
            found.append((layer, kind, numbers))
        return found
