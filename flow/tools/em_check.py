#!/usr/bin/env python3
"""Supply current density of the sign-off power run against the kit's DC limits."""

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE")
LEF_SECTIONS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP")
DEF_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "BLOCKAGES",
                "FILLS", "GROUPS", "REGIONS", "SCANCHAINS", "STYLES", "PINPROPERTIES")
BUCKET = 5000


class CheckError(Exception):
    pass


def number(token, where):
    try:
        value = float(token)
    except ValueError:
        raise CheckError("%s: expected a number, read '%s'" % (where, token)) from None
    if not math.isfinite(value):
        raise CheckError("%s: expected a finite number, read '%s'" % (where, token))
    return value


def plural(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


def box_of(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[0], second[0]), max(first[1], second[1]))


def turn(rect, orient, width=0.0, height=0.0):
    """A rectangle turned as orient turns a via or pin about its origin, or,
    with a cell's width and height, as it turns the cell within its box."""
    corners = []
    for x, y in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    return box_of(*corners)


def via_array(size, spacing, enclosure, rows, columns, origin, offset):
    """Bottom and top enclosures and the cuts of a generated via."""
    width = columns * size[0] + (columns - 1) * spacing[0]
    height = rows * size[1] + (rows - 1) * spacing[1]
    left, bottom = origin[0] - width / 2, origin[1] - height / 2
    cuts = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (size[0] + spacing[0])
            y = bottom + row * (size[1] + spacing[1])
            cuts.append((x, y, x + size[0], y + size[1]))
    below = (left - enclosure[0] + offset[0], bottom - enclosure[1] + offset[1],
             left + width + enclosure[0] + offset[0], bottom + height + enclosure[1] + offset[1])
    above = (left - enclosure[2] + offset[2], bottom - enclosure[3] + offset[3],
             left + width + enclosure[2] + offset[2], bottom + height + enclosure[3] + offset[3])
    return below, above, cuts


# LEF
class Lef:
    def __init__(self):
        self.layers = []
        self.kind = {}
        self.width = {}
        self.limit = {}
        self.limit_error = {}
        self.vias = {}
        self.macros = {}

    def read(self, path, technology):
        stack = []
        pending = []
        with open(path) as handle:
            for count, line in enumerate(handle, 1):
                tokens = line.split("#", 1)[0].replace(";", " ; ").split()
                if not tokens:
                    continue
                where = "%s:%d" % (path, count)
                keyword = tokens[0].upper()
                if stack and stack[-1][0] == "BEGINEXT":
                    if keyword == "ENDEXT":
                        stack.pop()
                    continue
                if not pending and keyword == "END":
                    if len(tokens) == 1 and stack and stack[-1][0] in ("PORT", "OBS"):
                        stack.pop()
                    elif len(tokens) > 1 and stack and tokens[1] in (stack[-1][1], stack[-1][1].upper()):
                        stack.pop()
                    elif len(tokens) > 1 and not stack and tokens[1].upper() == "LIBRARY":
                        return
                    else:
                        raise CheckError("%s: END %s closes no open block" % (where, " ".join(tokens[1:])))
                    continue
                if not pending and self.opens(stack, keyword, tokens):
                    if keyword in ("PORT", "OBS", "BEGINEXT") or keyword in LEF_SECTIONS:
                        stack.append((keyword, keyword))
                    else:
                        stack.append((keyword, tokens[1]))
                        self.begin(stack, technology)
                    continue
                for token in tokens:
                    if token != ";":
                        pending.append(token)
                    elif pending:
                        self.statement(stack, pending, where, technology)
                        pending = []
        if stack or pending:
            raise CheckError("%s: ends inside %s" % (path, stack[-1][0] if stack else "a statement"))

    def opens(self, stack, keyword, tokens):
        if ";" in tokens:
            return False
        context = stack[-1][0] if stack else None
        if context is None:
            return keyword in LEF_SECTIONS or keyword == "BEGINEXT" or (keyword in LEF_BLOCKS and len(tokens) > 1)
        if context == "NONDEFAULTRULE":
            return keyword in ("LAYER", "VIA", "VIARULE") and len(tokens) > 1
        if context == "MACRO":
            return (keyword == "PIN" and len(tokens) > 1) or keyword == "OBS"
        return context == "PIN" and keyword == "PORT"

    def begin(self, stack, technology):
        kind, name = stack[-1]
        if len(stack) > 1:
            return
        if kind == "LAYER" and technology and name not in self.kind:
            self.layers.append(name)
            self.kind[name] = None
        elif kind == "VIA":
            self.vias[name] = {"layers": {}, "layer": None, "generated": False}
        elif kind == "MACRO":
            self.macros[name] = {"size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}

    def statement(self, stack, tokens, where, technology):
        if not stack:
            return
        keyword = tokens[0].upper()
        kind, name = stack[-1]
        if kind == "LAYER" and len(stack) == 1 and technology:
            if keyword == "TYPE":
                self.kind[name] = tokens[1].upper()
            elif keyword == "WIDTH" and len(tokens) == 2:
                self.width[name] = number(tokens[1], where)
            elif keyword == "DCCURRENTDENSITY":
                if len(tokens) == 3 and tokens[1].upper() == "AVERAGE":
                    self.limit[name] = number(tokens[2], where)
                else:
                    self.limit_error[name] = "%s: DCCURRENTDENSITY %s is a table, which is not read" % (
                        where, " ".join(tokens[1:3]))
        elif kind == "VIA" and len(stack) == 1:
            via = self.vias[name]
            if keyword == "LAYER":
                via["layer"] = tokens[1]
                via["layers"].setdefault(tokens[1], [])
            elif keyword == "RECT":
                values = tokens[3:] if tokens[1].upper() == "MASK" else tokens[1:]
                if via["layer"] is None:
                    raise CheckError("%s: RECT before LAYER in via %s" % (where, name))
                via["layers"][via["layer"]].append(tuple(number(t, where) for t in values[:4]))
            elif keyword in ("VIARULE", "POLYGON"):
                via["generated"] = True
        elif kind == "MACRO" and len(stack) == 1:
            macro = self.macros[name]
            if keyword == "SIZE":
                macro["size"] = (number(tokens[1], where), number(tokens[3], where))
            elif keyword == "ORIGIN":
                macro["origin"] = (number(tokens[1], where), number(tokens[2], where))
        elif kind == "PORT" and stack[0][0] == "MACRO" and len(stack) == 3:
            pin = stack[1][1]
            shapes = self.macros[stack[0][1]]["pins"][pin]
            if keyword == "LAYER":
                shapes.append((tokens[1], None))
            elif keyword == "RECT":
                if not shapes:
                    raise CheckError("%s: RECT before LAYER in pin %s" % (where, pin))
                values = tokens[3:] if tokens[1].upper() == "MASK" else tokens[1:]
                shapes.append((shapes[-1][0], tuple(number(t, where) for t in values[:4])))

    def cut_between(self, lower, upper):
        first, second = sorted((self.layers.index(lower), self.layers.index(upper)))
        between = self.layers[first + 1:second]
        cuts = [layer for layer in between if self.kind[layer] == "CUT"]
        if len(cuts) != 1 or any(self.kind[layer] == "ROUTING" for layer in between):
            return None
        return cuts[0]


# DEF
def def_statements(path):
    """Token lists of a DEF, one per statement, with the section each is in."""
    section = None
    current = []
    with open(path) as handle:
        for line in handle:
            if section == "NETS" and not current:
                # Signal nets carry no supply current, so their section is
                # passed over unread.
                if line.split()[:2] == ["END", "NETS"]:
                    section = None
                continue
            if "#" in line and '"' not in line:
                line = line.split("#", 1)[0]
            for token in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
                if current == ["END"]:
                    if token == section:
                        section = None
                    yield section, ["END", token]
                    current = []
                elif token == "END" and not current:
                    current = ["END"]
                elif token == ";":
                    if section is None and current and current[0] in DEF_SECTIONS:
                        yield None, current
                        section = current[0]
                    elif current:
                        yield section, current
                    current = []
                elif section is None and not current and token == "PROPERTYDEFINITIONS":
                    section = token
                else:
                    current.append(token)
    if current:
        raise CheckError("%s: ends inside a statement" % path)


def options(tokens):
    parts = [[]]
    for token in tokens:
        if token == "+":
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def point(tokens, index, previous, where):
    """A '( x y [extension] )' group at index, '*' repeating the previous value,
    with the index after it and the extension."""
    if tokens[index] != "(":
        raise CheckError("%s: expected '(', read '%s'" % (where, tokens[index]))
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) < 2:
        raise CheckError("%s: a point needs x and y" % where)
    x = previous[0] if values[0] == "*" else number(values[0], where)
    y = previous[1] if values[1] == "*" else number(values[1], where)
    extension = number(values[2], where) if len(values) > 2 else 0.0
    return (x, y), end + 1, extension


class Net:
    def __init__(self, name):
        self.name = name
        self.rects = defaultdict(list)
        self.vias = defaultdict(list)


class Design:
    def __init__(self, lef, cells, nets):
        self.lef = lef
        self.cells = cells
        self.units = None
        self.vias = {}
        self.nets = {name: Net(name) for name in nets}
        self.connections = defaultdict(set)
        self.components = []

    def via_shapes(self, name, where):
        """Routing rectangles and cuts of a via about its origin, in database units."""
        if name in self.vias:
            return self.vias[name]
        via = self.lef.vias.get(name) or self.cells.vias.get(name)
        if via is None:
            raise CheckError("%s: via %s is defined in neither the DEF nor a LEF" % (where, name))
        if via["generated"]:
            raise CheckError("%s: LEF via %s is generated or has polygons, which is not read" % (where, name))
        shapes = {"rects": [], "cut": None, "cuts": []}
        for layer, rects in via["layers"].items():
            scaled = [tuple(value * self.units for value in rect) for rect in rects]
            if self.lef.kind.get(layer) == "CUT":
                shapes["cut"], shapes["cuts"] = layer, scaled
            elif self.lef.kind.get(layer) == "ROUTING":
                shapes["rects"].extend((layer, rect) for rect in scaled)
        if not shapes["cuts"]:
            raise CheckError("%s: via %s has no cut" % (where, name))
        self.vias[name] = shapes
        return shapes

    def read_via(self, tokens, where):
        name = tokens[1]
        rule = {}
        shapes = {"rects": [], "cut": None, "cuts": []}
        for part in options(tokens)[1:]:
            if not part:
                continue
            if part[0] == "RECT":
                layer = part[1]
                first, index, _ = point(part, 4 if part[2] == "MASK" else 2, (0, 0), where)
                second, _, _ = point(part, index, first, where)
                if self.lef.kind.get(layer) == "CUT":
                    shapes["cut"] = layer
                    shapes["cuts"].append(box_of(first, second))
                elif self.lef.kind.get(layer) == "ROUTING":
                    shapes["rects"].append((layer, box_of(first, second)))
                else:
                    raise CheckError("%s: via %s has a rectangle on %s, which the LEF lacks" % (where, name, layer))
            elif part[0] in ("POLYGON", "PATTERN"):
                raise CheckError("%s: via %s has a %s, which is not read" % (where, name, part[0]))
            else:
                rule[part[0]] = part[1:]
        if "LAYERS" in rule:
            try:
                bottom, cut, top = rule["LAYERS"][:3]
                size = [number(t, where) for t in rule["CUTSIZE"][:2]]
                spacing = [number(t, where) for t in rule["CUTSPACING"][:2]]
                enclosure = [number(t, where) for t in rule["ENCLOSURE"][:4]]
                rows, columns = (int(number(t, where)) for t in rule.get("ROWCOL", ["1", "1"])[:2])
                origin = [number(t, where) for t in rule.get("ORIGIN", ["0", "0"])[:2]]
                offset = [number(t, where) for t in rule.get("OFFSET", ["0", "0", "0", "0"])[:4]]
            except KeyError as missing:
                raise CheckError("%s: via %s lacks %s" % (where, name, missing)) from None
            below, above, cuts = via_array(size, spacing, enclosure, rows, columns, origin, offset)
            shapes = {"rects": [(bottom, below), (top, above)], "cut": cut, "cuts": cuts}
        if not shapes["cuts"]:
            raise CheckError("%s: via %s has no cut" % (where, name))
        self.vias[name] = shapes

    def add_via(self, net, name, x, y, orient, where):
        shapes = self.via_shapes(name, where)
        for layer, rect in shapes["rects"]:
            box = turn(rect, orient)
            net.rects[layer].append((x + box[0], y + box[1], x + box[2], y + box[3]))
        cuts = [turn(rect, orient) for rect in shapes["cuts"]]
        array = (x + min(c[0] for c in cuts), y + min(c[1] for c in cuts),
                 x + max(c[2] for c in cuts), y + max(c[3] for c in cuts))
        net.vias[shapes["cut"]].append((array, len(cuts)))

    def add_rect(self, net, layer, box, where):
        if self.lef.kind.get(layer) != "ROUTING":
            raise CheckError("%s: net %s has a shape on %s, which is no routing layer of the LEF"
                             % (where, net.name, layer))
        net.rects[layer].append(box)

    def add_segment(self, net, layer, width, start, end, extension, where):
        if start[0] != end[0] and start[1] != end[1]:
            raise CheckError("%s: net %s has a diagonal wire on %s, which is not read" % (where, net.name, layer))
        half = width / 2
        if start[1] == end[1]:
            box = (min(start[0], end[0]) - extension, start[1] - half, max(start[0], end[0]) + extension,
                   start[1] + half)
        else:
            box = (start[0] - half, min(start[1], end[1]) - extension, start[0] + half,
                   max(start[1], end[1]) + extension)
        self.add_rect(net, layer, box, where)

    # Special wiring is read token by token, because the SHAPE and STYLE
    # options stand inside a path.
    def read_special_net(self, tokens, where):
        name = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            if end - index == 3:
                self.connections[tokens[index + 1]].add((tokens[index + 2], name))
            index = end + 1
        net = self.nets.get(name)
        if net is None:
            return
        wiring = False
        layer = width = previous = via = None
        orient = "N"
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 3 if keyword == "SHIELD" else 2
                    layer, width = tokens[index], number(tokens[index + 1], where)
                    previous = None
                    wiring = True
                    index += 2
                elif wiring and keyword in ("SHAPE", "STYLE"):
                    index += 3
                elif keyword == "RECT":
                    wiring = False
                    layer = tokens[index + 2]
                    first, index, _ = point(tokens, index + (5 if tokens[index + 3] == "MASK" else 3), (0, 0), where)
                    second, index, _ = point(tokens, index, first, where)
                    self.add_rect(net, layer, box_of(first, second), where)
                elif keyword == "POLYGON":
                    raise CheckError("%s: net %s has a polygon, which is not read" % (where, name))
                elif keyword == "VIA":
                    wiring = False
                    via, orient = tokens[index + 2], "N"
                    index += 3
                    if tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    while index < len(tokens) and tokens[index] == "(":
                        (x, y), index, _ = point(tokens, index, (0, 0), where)
                        self.add_via(net, via, x, y, orient, where)
                else:
                    wiring = False
                    index += 2
            elif not wiring:
                index += 1
            elif token == "NEW":
                layer, width = tokens[index + 1], number(tokens[index + 2], where)
                previous = None
                index += 3
            elif token == "(":
                here, index, extension = point(tokens, index, previous or (0, 0), where)
                if previous is not None and width > 0:
                    self.add_segment(net, layer, width, previous, here, extension, where)
                previous = here
            elif token == "MASK":
                index += 2
            elif token == "DO":
                if via is None or previous is None:
                    raise CheckError("%s: DO without a via on net %s" % (where, name))
                columns, rows = int(number(tokens[index + 1], where)), int(number(tokens[index + 3], where))
                step_x, step_y = number(tokens[index + 5], where), number(tokens[index + 6], where)
                for row in range(rows):
                    for column in range(columns):
                        if row or column:
                            self.add_via(net, via, previous[0] + column * step_x, previous[1] + row * step_y,
                                         orient, where)
                index += 7
            else:
                if previous is None:
                    raise CheckError("%s: via %s before any point on net %s" % (where, token, name))
                via, orient = token, "N"
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                self.add_via(net, via, previous[0], previous[1], orient, where)

    # Block pins, which the power run turns into wires of their nets
    def read_pin(self, tokens, where):
        parts = options(tokens)
        net = self.nets.get(next((part[1] for part in parts if part and part[0] == "NET"), tokens[1]))
        if net is None:
            return
        shapes = []
        for part in parts[1:]:
            if not part:
                continue
            if part[0] == "PORT":
                shapes = []
            elif part[0] == "LAYER":
                index = 2
                while part[index] != "(":
                    index += 2
                first, index, _ = point(part, index, (0, 0), where)
                second, _, _ = point(part, index, first, where)
                shapes.append((part[1], box_of(first, second), False))
            elif part[0] == "POLYGON":
                raise CheckError("%s: pin %s has a polygon, which is not read" % (where, tokens[1]))
            elif part[0] == "VIA":
                (x, y), _, _ = point(part, 2, (0, 0), where)
                shapes.append((part[1], (x, y, x, y), True))
            elif part[0] in ("PLACED", "FIXED", "COVER"):
                (x, y), after, _ = point(part, 1, (0, 0), where)
                orient = part[after] if after < len(part) else "N"
                for name, shape, is_via in shapes:
                    box = turn(shape, orient)
                    if is_via:
                        self.add_via(net, name, x + box[0], y + box[1], orient, where)
                    else:
                        self.add_rect(net, name, (x + box[0], y + box[1], x + box[2], y + box[3]), where)

    # Supply pins of cells and macros, from their LEF ports
    def add_cell_pins(self):
        wildcard = self.connections.get("*", set())
        for instance, master, x, y, orient in self.components:
            macro = self.cells.macros[master]
            if macro["size"] is None:
                raise CheckError("macro %s has no SIZE in its LEF" % master)
            width, height = (value * self.units for value in macro["size"])
            origin_x, origin_y = (value * self.units for value in macro["origin"])
            for pin, net_name in wildcard | self.connections.get(instance, set()):
                net = self.nets.get(net_name)
                if net is None:
                    continue
                for layer, rect in macro["pins"].get(pin, ()):
                    if rect is None or self.lef.kind.get(layer) != "ROUTING":
                        continue
                    box = turn((rect[0] * self.units + origin_x, rect[1] * self.units + origin_y,
                                rect[2] * self.units + origin_x, rect[3] * self.units + origin_y),
                               orient, width, height)
                    net.rects[layer].append((x + box[0], y + box[1], x + box[2], y + box[3]))

    def read(self, path):
        ended = False
        sections = set()
        for section, tokens in def_statements(path):
            where = "%s (%s)" % (path, " ".join(tokens[:2]))
            if tokens[0] == "END":
                ended = ended or tokens[1] == "DESIGN"
                continue
            if section is None:
                if tokens[0] in DEF_SECTIONS:
                    sections.add(tokens[0])
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = number(tokens[3], where)
                continue
            if section == "PROPERTYDEFINITIONS":
                continue
            if tokens[0] != "-":
                raise CheckError("%s: statement in %s does not start with '-'" % (where, section))
            if self.units is None:
                raise CheckError("%s: no UNITS DISTANCE MICRONS before %s" % (path, section))
            if section == "VIAS":
                self.read_via(tokens, where)
            elif section == "COMPONENTS" and tokens[2] in self.cells.macros:
                for part in options(tokens)[1:]:
                    if part and part[0] in ("PLACED", "FIXED", "COVER"):
                        (x, y), after, _ = point(part, 1, (0, 0), where)
                        self.components.append((tokens[1], tokens[2], x, y, part[after]))
            elif section == "PINS":
                self.read_pin(tokens, where)
            elif section == "SPECIALNETS":
                self.read_special_net(tokens, where)
        missing = {"COMPONENTS", "PINS", "SPECIALNETS"} - sections
        if missing or not ended:
            raise CheckError("%s: not a complete DEF (missing %s, END DESIGN %s)"
                             % (path, " ".join(sorted(missing)) or "no section", "read" if ended else "not read"))
        self.add_cell_pins()


# Geometry
class Index:
    """Items bucketed by their boxes on a coarse grid."""

    def __init__(self, items, box):
        self.items = items
        self.buckets = defaultdict(list)
        for number_, item in enumerate(items):
            for key in self.keys(*box(item)):
                self.buckets[key].append(number_)

    def keys(self, x1, y1, x2, y2):
        return [(bx, by) for bx in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1)
                for by in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1)]

    def near(self, x1, y1, x2, y2):
        found = set()
        for key in self.keys(x1, y1, x2, y2):
            found.update(self.buckets.get(key, ()))
        return [self.items[n] for n in sorted(found)]


def holds(rect, x, y, slack=0.5):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


def wire_width(rects, start, end):
    """Narrowest drawn width along a segment, or None where it leaves the metal.

    At each point the widest shape that holds it counts by its shorter side,
    so the width is never more than the metal that the current crosses there
    in any direction.
    """
    dx, dy = end[0] - start[0], end[1] - start[1]
    steps = {0.0, 1.0}
    for rect in rects:
        if dx:
            steps.update((edge - start[0]) / dx for edge in (rect[0], rect[2]))
        if dy:
            steps.update((edge - start[1]) / dy for edge in (rect[1], rect[3]))
    steps = sorted(t for t in steps if 0.0 <= t <= 1.0)
    narrowest = None
    for t in steps + [(a + b) / 2 for a, b in zip(steps, steps[1:])]:
        x, y = start[0] + t * dx, start[1] + t * dy
        widths = [min(rect[2] - rect[0], rect[3] - rect[1]) for rect in rects if holds(rect, x, y)]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


# Current files
def read_currents(path, lef):
    """Rows of one current file: line, layer and point of each end (um), amperes."""
    if not os.path.isfile(path):
        raise CheckError("%s: no such file" % path)
    if os.path.getsize(path) == 0:
        raise CheckError("%s: empty file" % path)
    rows = []
    errors = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise CheckError("%s:1: the header is not '%s'" % (path, ",".join(HEADER)))
        for fields in reader:
            where = "%s:%d" % (path, reader.line_num)
            try:
                if len(fields) != len(HEADER):
                    raise CheckError("%s: %d fields, expected %d" % (where, len(fields), len(HEADER)))
                for layer in (fields[0], fields[3]):
                    if lef.kind.get(layer) != "ROUTING":
                        raise CheckError("%s: %s is no routing layer of the LEF" % (where, layer))
                values = [number(fields[i], where) for i in (1, 2, 4, 5, 6)]
                rows.append((reader.line_num, fields[0], (values[0], values[1]),
                             fields[3], (values[2], values[3]), abs(values[4])))
            except CheckError as error:
                errors.append(str(error))
    if errors:
        more = " and %d more" % (len(errors) - 3) if len(errors) > 3 else ""
        raise CheckError("%s not read: %s%s" % (plural(len(errors), "line"), "; ".join(errors[:3]), more))
    if not rows:
        raise CheckError("%s: no rows after the header" % path)
    return rows


class Result:
    def __init__(self, layer, kind, limit):
        self.layer = layer
        self.kind = kind
        self.limit = limit
        self.count = 0
        self.over = 0
        self.assumed = 0
        self.worst = None

    def add(self, ratio, row, size, assumed):
        self.count += 1
        self.over += ratio > 1.0
        self.assumed += assumed
        if self.worst is None or ratio > self.worst[0]:
            self.worst = (ratio, row, size, assumed)


def evaluate(path, net, lef, units, tolerance):
    """Ratio of current to limit for every row of one net, worst per layer."""
    rows = read_currents(path, lef)
    if not net.rects:
        raise CheckError("net %s has no wiring in the DEF" % net.name)
    problems = set()
    shapes = {layer: Index(rects, lambda rect: rect) for layer, rects in net.rects.items()}
    arrays = {cut: Index(list(enumerate(vias)), lambda item: item[1][0]) for cut, vias in net.vias.items()}
    results = {}

    def result(layer):
        if layer not in results:
            if layer in lef.limit_error:
                problems.add(lef.limit_error[layer])
            elif layer not in lef.limit:
                problems.add("%s has no DCCURRENTDENSITY in the LEF" % layer)
            results[layer] = Result(layer, lef.kind[layer], lef.limit.get(layer))
        return results[layer]

    # Wires
    via_rows = []
    for row in rows:
        line, layer, start, other, end, amperes = row
        if layer != other:
            cut = lef.cut_between(layer, other)
            if cut is None:
                raise CheckError("%s:%d: no single cut layer between %s and %s" % (path, line, layer, other))
            via_rows.append((row, cut))
            continue
        start, end = (start[0] * units, start[1] * units), (end[0] * units, end[1] * units)
        box = box_of(start, end)
        near = [rect for rect in (shapes[layer].near(*box) if layer in shapes else ())
                if rect[0] <= box[2] + 0.5 and rect[2] >= box[0] - 0.5
                and rect[1] <= box[3] + 0.5 and rect[3] >= box[1] - 0.5]
        width = wire_width(near, start, end)
        assumed = width is None
        if assumed:
            # A segment off the net's drawn wiring runs in a cell's own metal,
            # which the kit's width rule keeps at least this wide.
            if layer not in lef.width:
                raise CheckError("%s:%d: %s has no WIDTH in the LEF" % (path, line, layer))
            width = lef.width[layer] * units
        entry = result(layer)
        if entry.limit is not None:
            entry.add(amperes / (entry.limit * 1e-3 * width / units), row, width / units, assumed)

    # Vias. A row is matched to the nearest array of its cut layer within the
    # tolerance. It carries all of that array's cuts only when no other row
    # lies near the array: the solver lumps a small array into one row, and
    # when it merges nodes it moves them by less than the tolerance. Any other
    # row counts as one cut, the fewest that can carry it.
    nearest = {}
    claims = defaultdict(set)
    for number_, (row, cut) in enumerate(via_rows):
        best = None
        if cut not in arrays:
            nearest[number_] = None
            continue
        for x, y in ((row[2][0] * units, row[2][1] * units), (row[4][0] * units, row[4][1] * units)):
            for array_id, (array, _) in arrays[cut].near(x - tolerance, y - tolerance, x + tolerance, y + tolerance):
                distance = math.hypot(max(array[0] - x, 0, x - array[2]), max(array[1] - y, 0, y - array[3]))
                if distance <= tolerance:
                    claims[cut, array_id].add(number_)
                    if best is None or distance < best[0]:
                        best = (distance, array_id)
        nearest[number_] = best
    for number_, (row, cut) in enumerate(via_rows):
        best = nearest[number_]
        cuts, assumed = 1, True
        if best is not None and len(claims[cut, best[1]]) == 1:
            cuts, assumed = net.vias[cut][best[1]][1], False
        entry = result(cut)
        if entry.limit is not None:
            entry.add(row[5] / (entry.limit * 1e-3 * cuts), row, cuts, assumed)

    if problems:
        raise CheckError("; ".join(sorted(problems)))
    return rows, [results[layer] for layer in lef.layers if layer in results]


# Report
def ratio_text(ratio):
    return "%.3f" % ratio if ratio >= 1e-3 else "%.1e" % ratio


def current_text(amperes):
    return "%.3g uA" % (amperes * 1e6) if amperes < 1e-3 else "%.3g mA" % (amperes * 1e3)


def size_text(result, size):
    return plural(size, "cut") if result.kind == "CUT" else "%.3f um wide" % size


def location(row):
    return "(%.3f, %.3f)" % ((row[2][0] + row[4][0]) / 2, (row[2][1] + row[4][1]) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with the DC current limits")
    parser.add_argument("--cells", nargs="*", default=[], help="LEFs of the cells and macros, for their supply pins")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="NAME DEF CSV",
                        help="a level, the DEF of the database that the power run read, and its NET.current.csv")
    parser.add_argument("--nets", nargs="*", default=[], help="nets that every level must have a file for")
    parser.add_argument("--tolerance", type=float, default=5.0, help="distance between a via row and its array, um")
    parser.add_argument("--out", required=True, help="folder for em_check.txt and worst.tsv")
    args = parser.parse_args()

    lines = []
    table = []
    failures = []

    def say(text):
        print(text)
        lines.append(text)

    def fail(text):
        say("FAIL em-check: " + text)
        failures.append(text)

    lef = Lef()
    cells = Lef()
    try:
        lef.read(args.lef, True)
    except (OSError, CheckError, IndexError, ValueError) as error:
        fail("cannot read the technology LEF: %s" % error)
    for path in args.cells:
        try:
            cells.read(path, False)
        except (OSError, CheckError, IndexError, ValueError) as error:
            fail("cannot read %s: %s" % (path, error))
    if lef.limit:
        say("em-check: limits %s" % ", ".join(
            "%s %g mA/%s" % (layer, lef.limit[layer], "cut" if lef.kind[layer] == "CUT" else "um")
            for layer in lef.layers if layer in lef.limit))

    for level in args.level:
        if len(level) < 3:
            fail("%s needs a DEF and at least one current file" % " ".join(level))
            continue
        name, def_path, paths = level[0], level[1], level[2:]
        nets = {}
        for path in paths:
            base = os.path.basename(path)
            net = base[:-len(".current.csv")] if base.endswith(".current.csv") else ""
            if not net or "*" in net:
                fail("%s %s is no NET.current.csv" % (name, path))
            else:
                nets[net] = path
        for net in args.nets:
            if net not in nets:
                fail("%s %s has no current file among %s" % (name, net, " ".join(paths)))
        if not nets or not lef.layers:
            continue
        design = Design(lef, cells, sorted(nets))
        try:
            design.read(def_path)
        except (OSError, CheckError, IndexError, ValueError) as error:
            fail("%s cannot read the layout: %s" % (name, error))
            continue
        for net, path in sorted(nets.items()):
            try:
                rows, results = evaluate(path, design.nets[net], lef, design.units, args.tolerance * design.units)
            except (OSError, CheckError, IndexError, ValueError) as error:
                fail("%s %s cannot run: %s" % (name, net, error))
                continue
            for result in results:
                ratio, row, size, assumed = result.worst
                say("em-check: %s %s %s worst %s at %s %s, %s%s"
                    % (name, net, result.layer, ratio_text(ratio), location(row), current_text(row[5]),
                       size_text(result, size), " (assumed)" if assumed else ""))
                if result.over:
                    fail("%s %s %s %d of %s over the limit, worst %s at %s"
                         % (name, net, result.layer, result.over,
                            plural(result.count, "via" if result.kind == "CUT" else "segment"),
                            ratio_text(ratio), location(row)))
                table.append((name, net, result, path))
            used = {result.layer for result in results}
            unused = [layer for layer in lef.layers if layer in lef.limit and layer not in used]
            widths = sum(result.assumed for result in results if result.kind == "ROUTING")
            cuts = sum(result.assumed for result in results if result.kind == "CUT")
            say("em-check: %s %s %s from %s, %s and %s assumed%s"
                % (name, net, plural(len(rows), "row"), path, plural(widths, "width"), plural(cuts, "cut count"),
                   ", none on " + " ".join(unused) if unused else ""))

    if not table and not failures:
        fail("no level was checked")
    if failures:
        say("FAIL em-check: %s" % plural(len(failures), "problem"))
    else:
        say("PASS em-check: every supply segment and via is within the kit's DC limit")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "em_check.txt"), "w") as report:
        report.write("Supply current density against the DC limits of %s\n\n" % args.lef)
        report.write("| level | net | layer | limit | rows | over | worst | at (um) | current | size | assumed |\n")
        report.write("|---|---|---|---|---|---|---|---|---|---|---|\n")
        for name, net, result, _ in table:
            ratio, row, size, _ = result.worst
            report.write("| %s | %s | %s | %g mA/%s | %d | %d | %s | %s | %s | %s | %d |\n"
                         % (name, net, result.layer, result.limit, "cut" if result.kind == "CUT" else "um",
                            result.count, result.over, ratio_text(ratio), location(row), current_text(row[5]),
                            size_text(result, size), result.assumed))
        report.write("\n" + "\n".join(lines) + "\n")
    with open(os.path.join(args.out, "worst.tsv"), "w") as worst:
        worst.write("level\tnet\tlayer\tratio\tfile\tline\n")
        for name, net, result, path in sorted(table, key=lambda entry: (entry[0], entry[1], -entry[2].worst[0])):
            worst.write("%s\t%s\t%s\t%.6g\t%s\t%d\n" % (name, net, result.layer, result.worst[0], path,
                                                         result.worst[1][0]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
