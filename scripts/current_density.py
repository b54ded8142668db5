#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

POWER_MARGIN = 1.25       # on the larger workload's power
DENSITY_LIMIT = 0.70      # share of the DC limit
BIN = 10000               # index cell in database units
# The solver lands a via on the nearest node of each shape, seen up to 4 um from the cuts at the ring.
VIA_SEARCH = 20000
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def transform(rect, orient, dx=0.0, dy=0.0):
    x0, y0 = ORIENTS[orient](rect[0], rect[1])
    x1, y1 = ORIENTS[orient](rect[2], rect[3])
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


# LEF

class Tokens:
    def __init__(self, path, pattern):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.items = [item for item in re.findall(pattern, text) if not item.startswith("#")]
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else None

    def next(self):
        item = self.peek()
        if item is None:
            raise CheckError(f"{self.path}: ends too early")
        self.position += 1
        return item

    def statement(self):
        words = []
        while True:
            item = self.next()
            if item == ";":
                return words
            words.append(item)

    def at_end(self, name=None):
        if self.peek() is None or self.peek().upper() != "END":
            return False
        if name is None:
            return True
        return self.peek(1) == name or (self.peek(1) or "").upper() == name.upper()

    def skip_block(self, name):
        while not self.at_end(name):
            self.next()
        self.position += 2


class Lef:
    def __init__(self):
        self.path = None
        self.stack = []           # routing and cut layers, bottom up
        self.kind = {}
        self.density = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = Tokens(path, r'"[^"]*"|#[^\n]*|;|[^\s;"]+')
        while tokens.peek() is not None:
            word = tokens.next().upper()
            if word == "END":
                tokens.next()
                break
            if word == "LAYER":
                self.read_layer(tokens, tokens.next())
            elif word == "VIA":
                self.read_via(tokens, tokens.next())
            elif word == "MACRO":
                self.read_macro(tokens, tokens.next())
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                tokens.skip_block(tokens.next())
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY"):
                tokens.skip_block(word)
            elif word == "BEGINEXT":
                while tokens.next().upper() != "ENDEXT":
                    pass
            else:
                tokens.statement()

    def read_layer(self, tokens, name):
        while not tokens.at_end(name):
            words = tokens.statement()
            head = words[0].upper() if words else ""
            if head == "TYPE":
                self.kind[name] = words[1].upper()
                if words[1].upper() in ("ROUTING", "CUT") and name not in self.stack:
                    self.stack.append(name)
            elif head == "DCCURRENTDENSITY":
                # A width or cut-area table is left as None and refused where the layer is used.
                if len(words) == 3 and words[1].upper() == "AVERAGE":
                    self.density[name] = float(words[2])
                else:
                    self.density[name] = None
        tokens.position += 2

    def read_via(self, tokens, name):
        while (tokens.peek() or "").upper() in ("DEFAULT", "GENERATED", "TOPOFSTACKONLY"):
            tokens.next()
        shapes = defaultdict(list)
        rule = {}
        layer = None
        while not tokens.at_end(name):
            words = tokens.statement()
            head = words[0].upper() if words else ""
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                values = [float(word) for word in words[1:] if word.upper() != "MASK"][-4:]
                shapes[layer].append(tuple(values))
            elif head in ("POLYGON",):
                shapes[layer].append(None)
            elif head in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                          "ORIGIN", "OFFSET", "PATTERN"):
                rule[head] = words[1:]
        tokens.position += 2
        self.vias[name] = {"shapes": dict(shapes), "rule": rule, "units": 1}

    def read_macro(self, tokens, name):
        macro = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": {}}
        while not tokens.at_end(name):
            word = tokens.peek().upper()
            if word == "PIN":
                tokens.next()
                pin = tokens.next()
                macro["pins"][pin] = self.read_pin(tokens, pin)
            elif word in ("OBS", "DENSITY"):
                tokens.next()
                while not tokens.at_end():
                    tokens.statement()
                tokens.next()
            else:
                words = tokens.statement()
                head = words[0].upper() if words else ""
                if head == "CLASS":
                    macro["class"] = " ".join(words[1:]).upper()
                elif head == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
        tokens.position += 2
        self.macros[name] = macro

    def read_pin(self, tokens, name):
        shapes = []
        while not tokens.at_end(name):
            if tokens.peek().upper() != "PORT":
                tokens.statement()
                continue
            tokens.next()
            layer = None
            while not tokens.at_end():
                words = tokens.statement()
                head = words[0].upper() if words else ""
                if head == "LAYER":
                    layer = words[1]
                elif head == "RECT":
                    if "ITERATE" in (word.upper() for word in words):
                        shapes.append((layer, None))
                        continue
                    values = [float(word) for word in words[1:] if word.upper() != "MASK"][-4:]
                    shapes.append((layer, tuple(values)))
                elif head in ("POLYGON", "PATH", "VIA"):
                    shapes.append((layer, None))
            tokens.next()
        tokens.position += 2
        return shapes


def read_tech(path):
    tech = Lef()
    tech.path = path
    tech.read(path)
    # Contacts sit below the first metal and carry no grid current.
    while tech.stack and tech.kind[tech.stack[0]] != "ROUTING":
        tech.stack.pop(0)
    if not tech.stack:
        raise CheckError(f"{path}: no routing or cut layers")
    for index, layer in enumerate(tech.stack):
        expected = "ROUTING" if index % 2 == 0 else "CUT"
        if tech.kind[layer] != expected:
            raise CheckError(f"{path}: layer {layer} breaks the routing and cut alternation")
    return tech


def layout_lefs(run):
    # The layout export names the LEFs it read; a run without that script needs --lef.
    script = os.path.join(run, "layout", "export.tcl")
    if not os.path.exists(script):
        return []
    with open(script) as handle:
        match = re.search(r"^set ::so::lefs \[list (.*)\]\s*$", handle.read(), re.M)
    if not match:
        raise CheckError(f"{script}: no ::so::lefs")
    return re.findall(r'"([^"]+)"', match.group(1))


# DEF

def def_sections(path):
    wanted = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
    sections = {}
    units = None
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            stripped = line.lstrip()
            if current is None:
                word = stripped.split(None, 1)[0] if stripped else ""
                if word == "UNITS":
                    units = int(stripped.split()[3])
                elif word in wanted or word == "NETS":
                    current = word
                    lines = []
                continue
            if stripped.startswith("END " + current) or stripped.rstrip() == "END " + current:
                if current in wanted:
                    sections[current] = "".join(lines)
                current = None
            elif current in wanted:
                lines.append(line)
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if "SPECIALNETS" not in sections:
        raise CheckError(f"{path}: no SPECIALNETS section")
    return units, sections


def def_statements(text):
    items = [item for item in re.findall(r'"[^"]*"|#[^\n]*|\(|\)|;|[^\s;()"]+', text)
             if not item.startswith("#")]
    statement = []
    for item in items:
        if item == ";":
            if statement and statement[0] == "-":
                yield statement
            statement = []
        else:
            statement.append(item)


def options(words, start):
    groups = []
    for word in words[start:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    return groups


def points(words):
    values = [word for word in words if word not in ("(", ")")]
    return [(float(values[index]), float(values[index + 1])) for index in range(0, len(values) - 1, 2)]


class Layout:
    def __init__(self, path, lef, tech, nets):
        self.path = path
        self.lef = lef
        self.tech = tech
        self.dbu, sections = def_sections(path)
        self.geometry = {}
        self.prepared = {}
        self.vias = {}
        for words in def_statements(sections.get("VIAS", "")):
            self.vias[words[1]] = self.def_via(words)
        self.holders = {net: defaultdict(list) for net in nets}
        self.placed_vias = {net: [] for net in nets}
        self.connections = {net: [] for net in nets}
        found = set()
        for words in def_statements(sections["SPECIALNETS"]):
            if words[1] in self.holders:
                found.add(words[1])
                self.special_net(words)
        missing = set(nets) - found
        if missing:
            raise CheckError(f"{path}: no special wiring for {', '.join(sorted(missing))}")
        for words in def_statements(sections.get("PINS", "")):
            self.pin(words)
        self.unknown_masters = set()
        self.cell_pins = {}       # shape tag of a standard cell's supply pin -> instance
        for words in def_statements(sections.get("COMPONENTS", "")):
            self.component(words)

    def def_via(self, words):
        shapes = defaultdict(list)
        rule = {}
        for group in options(words, 2):
            head = group[0].upper()
            if head == "RECT":
                (x0, y0), (x1, y1) = points(group[2:])
                shapes[group[1]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif head == "POLYGON":
                shapes[group[1]].append(None)
            else:
                rule[head] = group[1:]
        return {"shapes": dict(shapes), "rule": rule, "units": self.dbu}

    def via_geometry(self, name):
        if name not in self.geometry:
            self.geometry[name] = self.build_via(name)
        return self.geometry[name]

    def prepare(self, net):
        if net not in self.prepared:
            sites = Sites(self, net)
            index = defaultdict(Index)
            for layer, rects in self.holders[net].items():
                for rect in rects:
                    index[layer].add(rect, rect)
            self.prepared[net] = (sites, index)
        sites, index = self.prepared[net]
        for items in sites.by_layer.values():
            for site in items:
                site["current"] = 0.0
        return sites, index

    def build_via(self, name):
        definition = self.vias.get(name) or self.lef.vias.get(name)
        if definition is None:
            raise CheckError(f"{self.path}: via {name} is defined in neither the DEF nor the LEFs")
        scale = self.dbu / definition["units"]
        shapes = defaultdict(list)
        rule = definition["rule"]
        if "CUTSIZE" in rule:
            if "PATTERN" in rule:
                raise CheckError(f"via {name}: cut patterns are not supported")
            bottom, cut, top = rule["LAYERS"][:3]
            cut_width, cut_height = (float(value) for value in rule["CUTSIZE"][:2])
            space_x, space_y = (float(value) for value in rule["CUTSPACING"][:2])
            bottom_x, bottom_y, top_x, top_y = (float(value) for value in rule["ENCLOSURE"][:4])
            rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"])[:2])
            origin_x, origin_y = (float(value) for value in rule.get("ORIGIN", ["0", "0"])[:2])
            offsets = [float(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])[:4]]
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            for row in range(rows):
                for column in range(columns):
                    x = -width / 2 + column * (cut_width + space_x) + origin_x
                    y = -height / 2 + row * (cut_height + space_y) + origin_y
                    shapes[cut].append((x, y, x + cut_width, y + cut_height))
            for layer, grow_x, grow_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                shapes[layer].append((x - width / 2 - grow_x, y - height / 2 - grow_y,
                                      x + width / 2 + grow_x, y + height / 2 + grow_y))
        else:
            for layer, rects in definition["shapes"].items():
                for rect in rects:
                    if rect is None:
                        raise CheckError(f"via {name}: polygons are not supported")
                    shapes[layer].append(rect)
        shapes = {layer: [tuple(value * scale for value in rect) for rect in rects]
                  for layer, rects in shapes.items()}
        cuts = [layer for layer in shapes if self.tech.kind.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise CheckError(f"via {name}: {len(cuts)} cut layers, one expected")
        return cuts[0], shapes

    def special_net(self, words):
        net = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            self.connections[net].append((words[index + 1], words[index + 2]))
            index = close + 1
        holders = self.holders[net]
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{self.path}: net {net}: unexpected '{words[index]}'")
            key = words[index + 1].upper()
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = self.wiring(net, words, index)
            elif key == "RECT":
                layer = words[index]
                (x0, y0), (x1, y1) = points(words[index + 1:index + 7])
                holders[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "RECT"))
                index += 7
            elif key in ("POLYGON", "VIA"):
                raise CheckError(f"{self.path}: net {net}: + {key} is not supported")
            else:
                while index < len(words) and words[index] != "+":
                    index += 1

    def wiring(self, net, words, index):
        holders = self.holders[net]
        while True:
            layer = words[index]
            width = float(words[index + 1])
            index += 2
            shape = ""
            while words[index:index + 1] == ["+"] and words[index + 1].upper() in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1].upper() == "STYLE":
                    raise CheckError(f"{self.path}: net {net}: wire styles are not supported")
                if words[index + 1].upper() == "SHAPE":
                    shape = words[index + 2]
                index += 3
            last = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == "*" else float(values[0])
                    y = last[1] if values[1] == "*" else float(values[1])
                    extension = float(values[2]) if len(values) > 2 else width / 2
                    if last is not None:
                        holders[layer].append(self.path_rect(last, (x, y), width, extension, net, shape))
                    last = (x, y)
                    index = close + 1
                elif words[index].upper() == "MASK":
                    index += 2
                else:
                    if last is None:
                        raise CheckError(f"{self.path}: net {net}: via {words[index]} without a point")
                    name = words[index]
                    index += 1
                    orient = "N"
                    if index < len(words) and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    repeat = (1, 1, 0.0, 0.0)
                    if index < len(words) and words[index] == "DO":
                        repeat = (int(words[index + 1]), int(words[index + 3]),
                                  float(words[index + 5]), float(words[index + 6]))
                        index += 7
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            self.placed_vias[net].append(
                                (name, last[0] + column * repeat[2], last[1] + row * repeat[3], orient))
                    cut, shapes = self.via_geometry(name)
                    others = [other for other in shapes if other not in (cut, layer)]
                    if index < len(words) and words[index] == "(" and others:
                        layer = others[0]
            if index >= len(words) or words[index] != "NEW":
                return index
            index += 1

    def path_rect(self, start, end, width, extension, net, shape):
        if start[0] != end[0] and start[1] != end[1]:
            raise CheckError(f"{self.path}: net {net}: diagonal wire from {start} to {end}")
        if width <= 0:
            raise CheckError(f"{self.path}: net {net}: wire of no width from {start} to {end}")
        half = width / 2
        if start[1] == end[1]:
            return (min(start[0], end[0]) - extension, start[1] - half,
                    max(start[0], end[0]) + extension, start[1] + half, shape or "WIRE")
        return (start[0] - half, min(start[1], end[1]) - extension,
                start[0] + half, max(start[1], end[1]) + extension, shape or "WIRE")

    def pin(self, words):
        groups = options(words, 2)
        net = next((group[1] for group in groups if group[0].upper() == "NET"), words[1])
        if net not in self.holders:
            return
        ports = [[]]
        placements = [None]
        for group in groups:
            head = group[0].upper()
            if head == "PORT":
                if ports[-1] or placements[-1]:
                    ports.append([])
                    placements.append(None)
            elif head == "LAYER":
                corners = [word for word in group[2:] if word not in ("(", ")")][-4:]
                x0, y0, x1, y1 = (float(value) for value in corners)
                ports[-1].append((group[1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif head in ("POLYGON", "VIA"):
                raise CheckError(f"{self.path}: pin {words[1]}: + {head} is not supported")
            elif head in ("PLACED", "FIXED", "COVER"):
                x, y = points(group[1:5])[0]
                placements[-1] = (x, y, group[5])
        for shapes, placement in zip(ports, placements):
            if shapes and placement is None:
                raise CheckError(f"{self.path}: pin {words[1]} has a port without a placement")
            for layer, rect in shapes:
                x, y, orient = placement
                self.holders[net][layer].append(transform(rect, orient, x, y) + (f"pin {words[1]}",))

    def component(self, words):
        name, master_name = words[1], words[2]
        pins = {}
        for net, connections in self.connections.items():
            for instance, pin in connections:
                if instance in ("*", name):
                    pins.setdefault(pin, set()).add(net)
        if not pins:
            return
        placement = None
        for group in options(words, 3):
            if group[0].upper() in ("PLACED", "FIXED", "COVER"):
                x, y = points(group[1:5])[0]
                placement = (x, y, group[5])
        if placement is None:
            return
        master = self.lef.macros.get(master_name)
        if master is None:
            self.unknown_masters.add(master_name)
            return
        if master["size"] is None:
            raise CheckError(f"LEF macro {master_name} has no SIZE")
        scale = self.dbu
        width, height = master["size"][0] * scale, master["size"][1] * scale
        x, y, orient = placement
        frame = transform((0.0, 0.0, width, height), orient)
        for pin, nets in pins.items():
            for layer, rect in master["pins"].get(pin, []):
                if rect is None:
                    raise CheckError(f"LEF macro {master_name} pin {pin}: only rectangles are supported")
                local = tuple((rect[index] + master["origin"][index % 2]) * scale for index in range(4))
                shape = transform(local, orient, x - frame[0], y - frame[1])
                if master["class"].startswith("CORE"):
                    self.cell_pins[f"{name}/{pin}"] = name.replace("\\", "")
                for net in nets:
                    self.holders[net][layer].append(shape + (f"{name}/{pin}",))


# GEOMETRY

class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, item, rect):
        for column in range(int(rect[0] // BIN), int(rect[2] // BIN) + 1):
            for row in range(int(rect[1] // BIN), int(rect[3] // BIN) + 1):
                self.cells[(column, row)].append(item)

    def at(self, x, y):
        return self.cells.get((int(x // BIN), int(y // BIN)), ())

    def near(self, rect, margin):
        seen = set()
        for column in range(int((rect[0] - margin) // BIN), int((rect[2] + margin) // BIN) + 1):
            for row in range(int((rect[1] - margin) // BIN), int((rect[3] + margin) // BIN) + 1):
                for item in self.cells.get((column, row), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


def contains(rect, x, y):
    return rect[0] - 1 <= x <= rect[2] + 1 and rect[1] - 1 <= y <= rect[3] + 1


def touches(first, second):
    return first[0] <= second[2] + 1 and second[0] <= first[2] + 1 and \
        first[1] <= second[3] + 1 and second[1] <= first[3] + 1


def gap(first, second):
    dx = max(0.0, first[0] - second[2], second[0] - first[2])
    dy = max(0.0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def carrying_width(rect, start, end):
    # A segment across a shape's corner gets its narrow side: the solver draws these inside cell pins.
    if start[1] == end[1] and start[0] != end[0]:
        return rect[3] - rect[1]
    if start[0] == end[0] and start[1] != end[1]:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


def chain_width(index, start, end):
    # The solver also joins nodes across touching shapes, such as a cell's pin and the rail under it.
    # Such a segment takes, at each point along it, the widest shape there, and overall the narrowest.
    span = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    pieces = []
    for rect in index.near(span, 0):
        low, high = 0.0, 1.0
        for axis in (0, 1):
            origin = start[axis]
            step = end[axis] - origin
            if step == 0:
                if not rect[axis] - 1 <= origin <= rect[axis + 2] + 1:
                    low, high = 1.0, 0.0
                continue
            first = (rect[axis] - 1 - origin) / step
            second = (rect[axis + 2] + 1 - origin) / step
            low = max(low, min(first, second))
            high = min(high, max(first, second))
        if low < high:
            pieces.append((low, high, carrying_width(rect, start, end), rect))
    if not pieces:
        return None
    marks = sorted({0.0, 1.0} | {piece[0] for piece in pieces if 0 < piece[0] < 1}
                   | {piece[1] for piece in pieces if 0 < piece[1] < 1})
    best = None
    for low, high in zip(marks, marks[1:]):
        middle = (low + high) / 2
        covering = [piece for piece in pieces if piece[0] <= middle <= piece[1]]
        if not covering:
            return None
        widest = max(covering, key=lambda piece: piece[2])
        if best is None or widest[2] < best[0]:
            best = (widest[2], widest[3])
    return best


# Overlapping arrays of one cut layer are merged, and a cut drawn twice counts once. The ring's
# corners carry the same via twice.
class Sites:
    def __init__(self, layout, net):
        self.by_layer = defaultdict(list)
        self.index = defaultdict(Index)
        arrays = defaultdict(list)
        for name, x, y, orient in layout.placed_vias[net]:
            cut, shapes = layout.via_geometry(name)
            cuts = [transform(rect, orient, x, y) for rect in shapes[cut]]
            box = (min(rect[0] for rect in cuts), min(rect[1] for rect in cuts),
                   max(rect[2] for rect in cuts), max(rect[3] for rect in cuts))
            arrays[cut].append({"cuts": cuts, "box": box, "names": {name}})
            for layer, rects in shapes.items():
                if layer != cut:
                    for rect in rects:
                        layout.holders[net][layer].append(transform(rect, orient, x, y) + (f"via {name}",))
        for cut, items in arrays.items():
            index = Index()
            parents = list(range(len(items)))

            def root(item):
                while parents[item] != item:
                    parents[item] = parents[parents[item]]
                    item = parents[item]
                return item

            for number, item in enumerate(items):
                box = item["box"]
                for other in index.near(box, 0):
                    near = items[other]["box"]
                    if box[0] < near[2] and near[0] < box[2] and box[1] < near[3] and near[1] < box[3]:
                        parents[root(number)] = root(other)
                index.add(number, box)
            groups = defaultdict(list)
            for number in range(len(items)):
                groups[root(number)].append(items[number])
            for members in groups.values():
                cuts = {tuple(round(value) for value in rect) for member in members for rect in member["cuts"]}
                box = (min(member["box"][0] for member in members), min(member["box"][1] for member in members),
                       max(member["box"][2] for member in members), max(member["box"][3] for member in members))
                names = sorted(set().union(*(member["names"] for member in members)))
                site = {"layer": cut, "box": box, "cuts": len(cuts), "names": names, "current": 0.0}
                self.by_layer[cut].append(site)
                self.index[cut].add(site, box)


# CHECK

def read_power(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        power = float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no power_mw ({error})")
    if not power > 0:
        raise CheckError(f"{path}: power_mw is {power}")
    return power


class CellCurrents:
    """Each standard cell's own supply current, read from the run's power report when first needed."""

    def __init__(self, run, net):
        self.power_path = os.path.join(run, "power", "instances.tsv")
        self.script_path = os.path.join(run, "ir", f"{net}.tcl")
        self.amperes = None

    def load(self):
        try:
            with open(self.script_path) as handle:
                match = re.search(r'^set ::so::volts "([^"]+)"', handle.read(), re.M)
        except OSError as error:
            raise CheckError(f"{self.script_path}: cannot read the supply voltage ({error})")
        if not match or not float(match.group(1)) > 0:
            raise CheckError(f"{self.script_path}: no positive ::so::volts")
        volts = float(match.group(1))
        self.amperes = {}
        try:
            with open(self.power_path) as handle:
                header = handle.readline().rstrip("\r\n").split("\t")
                if header[:1] != ["instance"] or header[-1:] != ["total_w"]:
                    raise CheckError(f"{self.power_path}: unexpected header {header}")
                for number, line in enumerate(handle, 2):
                    fields = line.rstrip("\r\n").split("\t")
                    try:
                        watts = float(fields[-1])
                        if len(fields) != len(header) or not watts >= 0:
                            raise ValueError
                    except ValueError:
                        raise CheckError(f"{self.power_path}:{number}: cannot read '{line.strip()}'")
                    self.amperes[fields[0]] = watts / volts
        except OSError as error:
            raise CheckError(f"{self.power_path}: cannot read the cells' power ({error})")

    def of(self, instance):
        if self.amperes is None:
            self.load()
        if instance not in self.amperes:
            raise CheckError(f"{self.power_path}: no power for {instance}")
        return self.amperes[instance]


def rails(run):
    folder = os.path.join(run, "ir")
    if not os.path.isdir(folder):
        raise CheckError(f"{run}: no ir folder")
    nets = sorted(name[:-len(".current.csv")] for name in os.listdir(folder) if name.endswith(".current.csv"))
    if not nets:
        raise CheckError(f"{folder}: no NET.current.csv")
    return nets


def rail_under(index, layout, start, end):
    # The widest supply wiring, not a cell's own pin, at either end of a segment.
    best = None
    for point in (start, end):
        for rect in index.at(*point):
            if rect[4] in layout.cell_pins or not contains(rect, *point):
                continue
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            if best is None or width > best[0]:
                best = (width, rect)
    return best


def check_rail(path, layout, net, tech, scale, cells):
    sites, index = layout.prepare(net)
    dbu = layout.dbu
    worst = {}
    counts = defaultdict(int)
    over = defaultdict(int)
    unresolved = []
    rows = 0
    balance = {}
    bridged = []

    def keep(layer, share, record):
        counts[layer] += 1
        if share > DENSITY_LIMIT:
            over[layer] += 1
        if layer not in worst or share > worst[layer][0]:
            worst[layer] = (share,) + record

    def limit(layer):
        if layer not in tech.density:
            raise CheckError(f"{tech.path}: no DCCURRENTDENSITY AVERAGE for {layer}")
        if tech.density[layer] is None:
            raise CheckError(f"{tech.path}: {layer} has a DCCURRENTDENSITY table, which is not supported")
        return tech.density[layer]

    with open(path) as handle:
        header = handle.readline().rstrip("\r\n").split(",")
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split(",")
            try:
                first, second = fields[0], fields[3]
                start = (round(float(fields[1]) * dbu), round(float(fields[2]) * dbu))
                end = (round(float(fields[4]) * dbu), round(float(fields[5]) * dbu))
                amperes = float(fields[6])
                if len(fields) != 7 or not amperes >= 0 or math.isinf(amperes):
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            rows += 1
            for node in ((first,) + start, (second,) + end):
                total, largest = balance.get(node, (0.0, 0.0))
                balance[node] = (total + amperes, max(largest, amperes))
            for layer in (first, second):
                if tech.kind.get(layer) != "ROUTING" or layer not in tech.stack:
                    raise CheckError(f"{path}:{number}: {layer} is not a routing layer of the technology LEF")
            milliamps = amperes * 1e3 * scale
            if first == second:
                best = None
                for rect in index[first].at(*start):
                    if contains(rect, *start) and contains(rect, *end):
                        width = carrying_width(rect, start, end)
                        if best is None or width > best[0]:
                            best = (width, rect)
                if best is None:
                    best = chain_width(index[first], start, end)
                if best is None:
                    unresolved.append(f"{path}:{number}: no {first} shape of {net} holds the segment "
                                      f"({fields[1]}, {fields[2]}) to ({fields[4]}, {fields[5]})")
                    continue
                capacity = limit(first) * best[0] / dbu
                instance = layout.cell_pins.get(best[1][4])
                if instance is not None:
                    # The solver joins all shapes of a cell's supply pin at one terminal node, so rail
                    # current can pass through a pin finger in its network. The finger itself carries
                    # only the cell's own current; the rest runs in the rail that the pin overlaps,
                    # which is judged with the segment's whole current.
                    own = cells.of(instance) * 1e3 * scale
                    rail = rail_under(index[first], layout, start, end) if milliamps > own else None
                    if rail is not None:
                        bridged.append(milliamps)
                        keep(first, own / capacity, (own, capacity, f"{best[0] / dbu:.3f} um",
                                                     segment_text(start, end, dbu),
                                                     shape_text(best[1], dbu) + " (own current)"))
                        rail_capacity = limit(first) * rail[0] / dbu
                        keep(first, milliamps / rail_capacity,
                             (milliamps, rail_capacity, f"{rail[0] / dbu:.3f} um", segment_text(start, end, dbu),
                              shape_text(rail[1], dbu) + f" (through {best[1][4]})"))
                        continue
                keep(first, milliamps / capacity, (milliamps, capacity, f"{best[0] / dbu:.3f} um",
                                                   segment_text(start, end, dbu), shape_text(best[1], dbu)))
                continue
            lower, upper = sorted((first, second), key=tech.stack.index)
            low_point, high_point = (start, end) if lower == first else (end, start)
            if tech.stack.index(upper) - tech.stack.index(lower) != 2:
                raise CheckError(f"{path}:{number}: {lower} and {upper} are not adjacent")
            cut = tech.stack[tech.stack.index(lower) + 1]
            below = [rect for rect in index[lower].at(*low_point) if contains(rect, *low_point)]
            above = [rect for rect in index[upper].at(*high_point) if contains(rect, *high_point)]
            span = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
            candidates = []
            for site in sites.index[cut].near(span, VIA_SEARCH):
                distance = gap(site["box"], span)
                if distance > VIA_SEARCH:
                    continue
                if any(touches(site["box"], rect) for rect in below) and \
                        any(touches(site["box"], rect) for rect in above):
                    candidates.append((distance, site))
            if not candidates:
                unresolved.append(f"{path}:{number}: no {cut} via of {net} joins "
                                  f"{lower} ({low_point[0] / dbu}, {low_point[1] / dbu}) to "
                                  f"{upper} ({high_point[0] / dbu}, {high_point[1] / dbu})")
                continue
            # Ties go to every nearest array, so a shared connection is never left out.
            nearest = min(distance for distance, _ in candidates)
            for distance, site in candidates:
                if distance <= nearest + 1:
                    site["current"] += milliamps
    if rows == 0:
        raise CheckError(f"{path}: no segments")

    # The file leaves out the solver's source and cell-terminal connections. Where a node's largest
    # current exceeds the sum of the others, the difference entered through those, and is shown per layer.
    unlisted = defaultdict(float)
    for (layer, _, _), (total, largest) in balance.items():
        unlisted[layer] += max(0.0, 2 * largest - total) * 1e3
    for cut, items in sites.by_layer.items():
        for site in items:
            if site["current"] == 0.0:
                continue
            capacity = limit(cut) * site["cuts"]
            box = site["box"]
            keep(cut, site["current"] / capacity, (site["current"], capacity, f"{site['cuts']} cuts",
                                                  f"({(box[0] + box[2]) / 2 / dbu:.3f}, "
                                                  f"{(box[1] + box[3]) / 2 / dbu:.3f})",
                                                  " ".join(site["names"])))
    return rows, worst, counts, over, unresolved, unlisted, bridged


def segment_text(start, end, dbu):
    return f"({start[0] / dbu:.3f}, {start[1] / dbu:.3f})-({end[0] / dbu:.3f}, {end[1] / dbu:.3f})"


def shape_text(rect, dbu):
    return f"{rect[4]} {rect[0] / dbu:.3f} {rect[1] / dbu:.3f} {rect[2] / dbu:.3f} {rect[3] / dbu:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the technology LEF's DC limits.")
    parser.add_argument("runs", nargs="+", help="sign-off output folders with report.json and ir/")
    parser.add_argument("--layout", help="DEF of the layout, instead of each run's layout/final.def")
    parser.add_argument("--lef", action="append", help="LEF with the layout's vias and cells (repeatable); "
                        "default: those named in the run's layout/export.tcl")
    parser.add_argument("--tech-lef", help="technology LEF with the DC limits; default: the kit's")
    arguments = parser.parse_args()

    try:
        tech_lef = arguments.tech_lef
        if tech_lef is None:
            if "PDK_ROOT" not in os.environ:
                raise CheckError("PDK_ROOT is not set and no --tech-lef was given")
            tech_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                                    "lef", "sg13g2_tech.lef")
        tech = read_tech(tech_lef)

        powers = {run: read_power(run) for run in arguments.runs}
        largest = max(powers.values())
        print(f"Limit {DENSITY_LIMIT * 100:.0f}% of the DC limit in {tech_lef}, at {POWER_MARGIN} x "
              f"{largest:.3f} mW (the larger power)")
        print()
        print(f"{'run':40} {'power_mw':>10} {'scale':>7}")
        for run in arguments.runs:
            print(f"{run:40} {powers[run]:10.3f} {POWER_MARGIN * largest / powers[run]:7.3f}")

        layouts = {}
        failed = False
        unresolved_total = 0
        for run in arguments.runs:
            scale = POWER_MARGIN * largest / powers[run]
            nets = rails(run)
            path = arguments.layout or os.path.join(run, "layout", "final.def")
            if not os.path.exists(path):
                raise CheckError(f"{path}: no layout; give --layout")
            key = (os.path.realpath(path), tuple(nets))
            if key not in layouts:
                lef = Lef()
                for lef_path in arguments.lef or layout_lefs(run):
                    lef.read(lef_path)
                layouts[key] = Layout(path, lef, tech, nets)
                if layouts[key].unknown_masters:
                    print(f"note: no LEF for {len(layouts[key].unknown_masters)} masters "
                          f"({', '.join(sorted(layouts[key].unknown_masters)[:5])}); their pins hold nothing")
            layout = layouts[key]
            for net in nets:
                current_path = os.path.join(run, "ir", f"{net}.current.csv")
                rows, worst, counts, over, unresolved, unlisted, bridged = check_rail(
                    current_path, layout, net, tech, scale, CellCurrents(run, net))
                print()
                print(f"{run} {net}: {rows} segments, layout {path}")
                print(f"{'layer':10} {'items':>8} {'over':>6} {'worst_%':>8} {'current_mA':>11} {'limit_mA':>9} "
                      f"{'size':>11}  location (um)  shape")
                for layer in tech.stack:
                    if layer not in worst:
                        continue
                    share, milliamps, capacity, size, where, shape = worst[layer]
                    print(f"{layer:10} {counts[layer]:8d} {over[layer]:6d} {share * 100:8.2f} {milliamps:11.4f} "
                          f"{capacity:9.3f} {size:>11}  {where}  {shape}")
                    failed |= share > DENSITY_LIMIT
                if bridged:
                    print(f"{len(bridged)} segments in standard cells' pins carry more than their cell's own "
                          f"current (up to {max(bridged):.4f} mA, scaled) and are judged on the rail as well")
                print("current into nodes from unlisted connections, unscaled: " + ", ".join(
                    f"{layer} {unlisted[layer]:.1f} mA" for layer in tech.stack if unlisted.get(layer, 0) >= 0.05))
                for message in unresolved[:10]:
                    print(f"error: {message}")
                if len(unresolved) > 10:
                    print(f"error: {len(unresolved) - 10} more segments without a shape or via")
                unresolved_total += len(unresolved)
        if unresolved_total:
            raise CheckError(f"{unresolved_total} segments have no width or cut count in the layout")
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        return 2
    print()
    if failed:
        print(f"FAIL: current density over {DENSITY_LIMIT * 100:.0f}% of the DC limit")
        return 1
    print(f"PASS: current density within {DENSITY_LIMIT * 100:.0f}% of the DC limit")
    return 0


if __name__ == "__main__":
    # An unexpected fault must not read as the check's FAIL, which is exit status 1.
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(2)
