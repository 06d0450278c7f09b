#!/usr/bin/env python3
"""Signal wiring above the top routing layer of a routed DEF, outside the bond pads."""

import argparse
import fnmatch
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SUPPLY = {"POWER", "GROUND"}


class ParseError(Exception):
    pass


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise ParseError("%s: expected a number, read '%s'" % (where, token)) from None


def transform(x, y, orient):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def lines_of(path):
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            if tokens:
                yield count, tokens


# LEF
class Lef:
    def __init__(self):
        self.layers = []
        self.layer_type = {}
        self.width = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        block = None
        name = None
        current = None
        for count, tokens in lines_of(path):
            where = "%s:%d" % (path, count)
            keyword = tokens[0].upper()
            if block is None:
                if keyword in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(tokens) > 1:
                    block, name = keyword, tokens[1]
                    if block == "LAYER" and name not in self.layer_type:
                        self.layers.append(name)
                        self.layer_type[name] = None
                    elif block == "VIA":
                        self.vias[name] = {}
                    elif block == "MACRO":
                        self.macros[name] = None
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT", "NOISETABLE",
                                 "CORRECTIONTABLE", "IRDROP"):
                    block, name = keyword, keyword
                continue
            if keyword == "END" and len(tokens) > 1 and tokens[1] == name:
                block = name = current = None
                continue
            if block == "LAYER":
                if keyword == "TYPE":
                    self.layer_type[name] = tokens[1]
                elif keyword == "WIDTH" and len(tokens) == 3 and tokens[2] == ";" and name not in self.width:
                    self.width[name] = number(tokens[1], where)
            elif block == "VIA":
                if keyword == "LAYER":
                    current = tokens[1]
                    self.vias[name].setdefault(current, [])
                elif keyword == "LAYERS":
                    for layer in tokens[1:4]:
                        self.vias[name].setdefault(layer, [])
                elif keyword == "RECT" and current is not None:
                    self.vias[name][current].append(tuple(number(t, where) for t in tokens[1:5]))
            elif block == "MACRO" and keyword == "SIZE":
                self.macros[name] = (number(tokens[1], where), number(tokens[3], where))


# DEF
def statements(path):
    """Token lists of a DEF, one per statement, with the section it belongs to."""
    section = None
    current = []
    for _, tokens in lines_of(path):
        for token in tokens:
            if not current and token == "END":
                current = ["END"]
                continue
            if current == ["END"]:
                if token == section:
                    section = None
                yield section, ["END", token]
                current = []
                continue
            if token == ";":
                if section is None and len(current) == 2 and current[0] in (
                        "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES",
                        "BLOCKAGES", "FILLS", "GROUPS", "REGIONS", "SCANCHAINS"):
                    section = current[0]
                    yield None, current
                else:
                    yield section, current
                current = []
            else:
                current.append(token)
    if current:
        raise ParseError("%s: ends inside a statement" % path)


def options(tokens):
    """The '+' options of a DEF statement, as token lists."""
    parts = [[]]
    for token in tokens:
        if token == "+":
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def points(tokens, start):
    """Coordinates of a '( x y )' group at start, and the index after it."""
    end = tokens.index(")", start)
    return tokens[start + 1:end], end + 1


class Design:
    def __init__(self, lef, top_layer, bond_pads):
        self.lef = lef
        if top_layer not in lef.layer_type:
            raise ParseError("layer %s is in no LEF given" % top_layer)
        self.above = set(lef.layers[lef.layers.index(top_layer) + 1:])
        self.bond_pad_pattern = bond_pads
        self.units = None
        self.design = None
        self.vias = {}
        self.ndr_width = {}
        self.pads = []
        self.nets = 0
        self.supply_nets = 0
        self.wires = 0
        self.via_count = 0
        self.terminals = 0
        self.inside = 0
        self.failures = []

    def micron(self, value):
        return value / self.units

    # Vias of the DEF and the LEFs: layers and their boxes around the origin
    def via_shapes(self, name, where):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return {layer: [tuple(v * self.units for v in rect) for rect in rects]
                    for layer, rects in self.lef.vias[name].items()}
        raise ParseError("%s: via %s is defined in neither the DEF nor the LEFs" % (where, name))

    def read_via(self, tokens, where):
        name = tokens[1]
        shapes = {}
        rule = {}
        for part in options(tokens)[1:]:
            if not part:
                continue
            keyword = part[0]
            if keyword == "RECT":
                first, after = points(part, 2)
                second, _ = points(part, after)
                rect = tuple(number(t, where) for t in first + second)
                shapes.setdefault(part[1], []).append(rect)
            elif keyword == "POLYGON":
                values = [number(t, where) for t in part[2:] if t not in "()"]
                xs, ys = values[0::2], values[1::2]
                shapes.setdefault(part[1], []).append((min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "LAYERS"):
                rule[keyword] = part[1:]
        if "LAYERS" in rule:
            bottom, cut, top = rule["LAYERS"][:3]
            try:
                width, height = (number(t, where) for t in rule["CUTSIZE"][:2])
                space_x, space_y = (number(t, where) for t in rule["CUTSPACING"][:2])
                enclosure = [number(t, where) for t in rule["ENCLOSURE"][:4]]
                rows, columns = (int(number(t, where)) for t in rule.get("ROWCOL", ["1", "1"])[:2])
            except KeyError as missing:
                raise ParseError("%s: via %s lacks %s" % (where, name, missing)) from None
            array_x = (columns * width + (columns - 1) * space_x) / 2
            array_y = (rows * height + (rows - 1) * space_y) / 2
            shapes[cut] = [(-array_x, -array_y, array_x, array_y)]
            shapes[bottom] = [(-array_x - enclosure[0], -array_y - enclosure[1],
                               array_x + enclosure[0], array_y + enclosure[1])]
            shapes[top] = [(-array_x - enclosure[2], -array_y - enclosure[3],
                            array_x + enclosure[2], array_y + enclosure[3])]
        if not shapes:
            raise ParseError("%s: via %s has no layers" % (where, name))
        self.vias[name] = shapes

    def read_component(self, tokens, where):
        if len(tokens) < 3 or not fnmatch.fnmatchcase(tokens[2], self.bond_pad_pattern):
            return
        master = tokens[2]
        size = self.lef.macros.get(master)
        if size is None:
            raise ParseError("%s: bond pad master %s has no SIZE in the LEFs" % (where, master))
        for part in options(tokens)[1:]:
            if part and part[0] in ("PLACED", "FIXED", "COVER"):
                (x, y), after = points(part, 1)
                orient = part[after] if after < len(part) else "N"
                width, height = (size[0], size[1]) if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
                x, y = number(x, where), number(y, where)
                self.pads.append((tokens[1], (x, y, x + width * self.units, y + height * self.units)))
                return
        raise ParseError("%s: bond pad %s is not placed" % (where, tokens[1]))

    def check(self, net, layer, kind, box):
        if layer not in self.above:
            return
        if any(inside(box, pad) for _, pad in self.pads):
            self.inside += 1
            return
        self.failures.append("FAIL net %s layer %s %s (%.3f, %.3f) to (%.3f, %.3f) um outside every bond pad"
                             % (net, layer, kind, *(self.micron(v) for v in box)))

    def read_pin(self, tokens, where):
        parts = options(tokens)
        use = next((part[1] for part in parts if part and part[0] == "USE"), "SIGNAL")
        net = next((part[1] for part in parts if part and part[0] == "NET"), tokens[1])
        if use in SUPPLY:
            return
        # Every PORT holds its shapes and then its placement.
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
                first, after = points(part, index)
                second, _ = points(part, after)
                shapes.append((part[1], [number(t, where) for t in first + second]))
            elif part[0] in ("PLACED", "FIXED", "COVER"):
                (x, y), after = points(part, 1)
                orient = part[after] if after < len(part) else "N"
                x, y = number(x, where), number(y, where)
                for layer, (x1, y1, x2, y2) in shapes:
                    corners = [transform(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
                    box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                           x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                    if layer in self.above:
                        self.terminals += 1
                    self.check(net, layer, "terminal", box)

    def read_net(self, tokens, where, special):
        name = tokens[1]
        parts = options(tokens)
        use = next((part[1] for part in parts if part and part[0] == "USE"), "SIGNAL")
        if use in SUPPLY:
            self.supply_nets += 1
            return
        self.nets += 1
        width = {}
        rule = next((part[1] for part in parts if part and part[0] == "NONDEFAULTRULE"), None)
        if rule is not None:
            width.update(self.ndr_width.get(rule, {}))

        # Routing, with the SHAPE, STYLE and MASK options of special wiring
        # folded back into the path they interrupt
        routing = []
        in_routing = False
        for part in parts[1:]:
            if not part:
                continue
            if part[0] in ROUTING:
                routing.append(part[1:])
                in_routing = True
            elif in_routing and part[0] in ("SHAPE", "STYLE", "MASK"):
                routing[-1].extend(part[2:])
            elif special and part[0] in ("RECT", "POLYGON"):
                values = [number(t, where) for t in part[2:] if t not in "()"]
                xs, ys = values[0::2], values[1::2]
                self.count_wire(name, part[1], (min(xs), min(ys), max(xs), max(ys)))
                in_routing = False
            elif special and part[0] == "VIA":
                via = part[1]
                index = 2 if part[2] == "(" else 3
                while index < len(part):
                    (x, y), index = points(part, index)
                    self.count_via(name, via, number(x, where), number(y, where), where)
                in_routing = False
            else:
                in_routing = False
        for body in routing:
            path = []
            for token in body:
                if token == "NEW":
                    self.read_path(name, path, where, special, width)
                    path = []
                else:
                    path.append(token)
            self.read_path(name, path, where, special, width)

    def count_wire(self, net, layer, box):
        if layer in self.above:
            self.wires += 1
        self.check(net, layer, "wire", box)

    def count_via(self, net, via, x, y, where):
        shapes = self.via_shapes(via, where)
        layers = [layer for layer in shapes if layer in self.above]
        if not layers:
            return
        self.via_count += 1
        rects = [rect for layer in layers for rect in shapes[layer]]
        box = union(rects) if rects else (0, 0, 0, 0)
        self.check(net, layers[0], "via %s" % via, (x + box[0], y + box[1], x + box[2], y + box[3]))

    def read_path(self, net, path, where, special, width):
        if not path:
            raise ParseError("%s: empty routing path on net %s" % (where, net))
        layer = path[0]
        index = 1
        if special:
            half = number(path[1], where) / 2
            index = 2
        else:
            half = width.get(layer, self.lef.width.get(layer, 0.0) * self.units) / 2
        while index < len(path) and path[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if path[index] == "TAPER" else 2
            half = self.lef.width.get(layer, 0.0) * self.units / 2
        previous = None
        virtual = False
        while index < len(path):
            token = path[index]
            if token == "(":
                values, index = points(path, index)
                x = previous[0] if values[0] == "*" else number(values[0], where)
                y = previous[1] if values[1] == "*" else number(values[1], where)
                if previous is not None and not virtual:
                    extend = 0.0 if special else half
                    if len(values) > 2 and values[2] != "*":
                        extend = number(values[2], where)
                    if x == previous[0]:
                        box = (x - half, min(y, previous[1]) - extend, x + half, max(y, previous[1]) + extend)
                    else:
                        box = (min(x, previous[0]) - extend, y - half, max(x, previous[0]) + extend, y + half)
                    self.count_wire(net, layer, box)
                previous = (x, y)
                virtual = False
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                values, index = points(path, index + 1)
                if previous is None:
                    raise ParseError("%s: RECT before any point on net %s" % (where, net))
                dx1, dy1, dx2, dy2 = (number(t, where) for t in values)
                self.count_wire(net, layer, (previous[0] + dx1, previous[1] + dy1,
                                             previous[0] + dx2, previous[1] + dy2))
            else:
                if previous is None:
                    raise ParseError("%s: via %s before any point on net %s" % (where, token, net))
                self.count_via(net, token, previous[0], previous[1], where)
                routing_layers = [name for name in self.via_shapes(token, where)
                                  if self.lef.layer_type.get(name) == "ROUTING"]
                if layer in routing_layers and len(routing_layers) == 2:
                    layer = routing_layers[1 - routing_layers.index(layer)]
                index += 1
                if index < len(path) and path[index] in ORIENTS:
                    index += 1
                if index < len(path) and path[index] == "DO":
                    index += 7

    def read(self, path):
        sections = set()
        ended = False
        for section, tokens in statements(path):
            where = "%s (%s)" % (path, " ".join(tokens[:2]))
            if tokens[0] == "END":
                ended = ended or tokens[1] == "DESIGN"
                continue
            if section is None:
                if tokens[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    sections.add(tokens[0])
                elif tokens[0] == "DESIGN":
                    self.design = tokens[1]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = number(tokens[3], where)
                continue
            if tokens[0] != "-":
                raise ParseError("%s: statement in %s does not start with '-'" % (where, section))
            if self.units is None:
                raise ParseError("%s: no UNITS DISTANCE MICRONS before %s" % (path, section))
            if section == "VIAS":
                self.read_via(tokens, where)
            elif section == "NONDEFAULTRULES":
                for part in options(tokens)[1:]:
                    if len(part) >= 4 and part[0] == "LAYER" and part[2] == "WIDTH":
                        self.ndr_width.setdefault(tokens[1], {})[part[1]] = number(part[3], where)
            elif section == "COMPONENTS":
                self.read_component(tokens, where)
            elif section == "PINS":
                self.read_pin(tokens, where)
            elif section in ("SPECIALNETS", "NETS"):
                self.read_net(tokens, where, section == "SPECIALNETS")
        missing = {"COMPONENTS", "PINS", "NETS"} - sections
        if self.design is None or missing or not ended:
            raise ParseError("%s: not a complete DEF (design %s, missing %s, END DESIGN %s)"
                             % (path, self.design, " ".join(sorted(missing)) or "none",
                                "read" if ended else "not read"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and bond pad LEF")
    parser.add_argument("--top-layer", default="TopMetal1")
    parser.add_argument("--bond-pad", default="bondpad_*", help="master name pattern of the bond pads")
    parser.add_argument("--max-lines", type=int, default=20)
    args = parser.parse_args()

    lef = Lef()
    try:
        for path in args.lef:
            lef.read(path)
        design = Design(lef, args.top_layer, args.bond_pad)
        design.read(args.def_file)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print("FAIL top_layer cannot read: %s" % error)
        return 1

    layers = " ".join(layer for layer in lef.layers if layer in design.above)
    print("top_layer %s: %d signal nets, %d supply nets, %d bond pads, layers above %s: %s"
          % (design.design, design.nets, design.supply_nets, len(design.pads), args.top_layer, layers))
    print("top_layer above %s: %d signal wires, %d vias, %d terminals; %d inside bond pads, %d outside"
          % (args.top_layer, design.wires, design.via_count, design.terminals, design.inside,
             len(design.failures)))
    if not design.pads:
        print("FAIL top_layer no bond pad (%s) in %s" % (args.bond_pad, args.def_file))
        return 1
    for line in design.failures[:args.max_lines]:
        print(line)
    if len(design.failures) > args.max_lines:
        print("FAIL top_layer %d more shapes outside the bond pads" % (len(design.failures) - args.max_lines))
    if design.failures:
        return 1
    print("PASS top_layer no signal wiring above %s outside the bond pads" % args.top_layer)
    return 0


if __name__ == "__main__":
    sys.exit(main())
