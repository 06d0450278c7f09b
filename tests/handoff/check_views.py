#!/usr/bin/env python3
"""Read-back test of the hand-off views of one level"""

import argparse
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SUPPLY_USES = ("POWER", "GROUND")


class ViewError(Exception):
    pass


def plain(name):
    """A name without the escapes of Verilog, SPEF and LEF."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def shown(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# LEF

def read_lef(path):
    """Every macro of a LEF file as {macro: {pin: (direction, use)}}."""
    macros = {}
    macro = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if len(words) < 2:
                    raise ViewError(f"{path}:{number}: MACRO without a name")
                macro = words[1]
                macros[macro] = {}
                pin = None
            elif macro is None:
                continue
            elif pin is None and words[0] == "PIN":
                pin = plain(words[1])
                macros[macro][pin] = [None, "SIGNAL"]
            elif pin is not None and words[0] == "DIRECTION":
                macros[macro][pin][0] = words[1]
            elif pin is not None and words[0] == "USE":
                macros[macro][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and plain(words[1]) == pin:
                    pin = None
                elif pin is None and words[1] == macro:
                    macro = None
    if macro is not None:
        raise ViewError(f"{path}: the file ends inside macro {macro}")
    return {name: {pin: tuple(value) for pin, value in pins.items()} for name, pins in macros.items()}


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    position = 0
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: unreadable text")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    if position != len(text):
        raise ViewError(f"{path}: unreadable text at the end")
    return tokens


def read_liberty(path):
    """The library group of a Liberty file."""
    tokens = liberty_tokens(path)
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "the end of the file"
            raise ViewError(f"{path}: expected '{token}', found '{found}' (token {index})")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] != ",":
                values.append(tokens[index])
            index += 1
        expect(")")
        return values

    def group(kind, names):
        nonlocal index
        expect("{")
        result = Group(kind, names)
        while index < len(tokens) and tokens[index] != "}":
            word = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == ":":
                index += 1
                result.attributes[word] = tokens[index]
                index += 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            elif index < len(tokens) and tokens[index] == "(":
                values = arguments()
                if index < len(tokens) and tokens[index] == "{":
                    result.groups.append(group(word, values))
                else:
                    result.attributes.setdefault(word, values)
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                raise ViewError(f"{path}: statement '{word}' not understood (token {index})")
        expect("}")
        return result

    if not tokens or tokens[0] != "library":
        raise ViewError(f"{path}: no library group")
    index = 1
    library = group("library", arguments())
    if index != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def liberty_pins(path, cell_name):
    """Signal pins {pin: direction} and supply pins of one cell."""
    library = read_liberty(path)
    types = {item.names[0]: item for item in library.groups if item.kind == "type" and item.names}
    cells = [item for item in library.groups if item.kind == "cell" and item.names == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = {}
    supplies = set()
    for item in cells[0].groups:
        if item.kind == "pin":
            for name in item.names:
                pins[plain(name)] = item.attributes.get("direction")
        elif item.kind == "pg_pin":
            supplies.update(plain(name) for name in item.names)
        elif item.kind == "bus":
            bus = item.names[0]
            type_name = item.attributes.get("bus_type")
            if type_name not in types:
                raise ViewError(f"{path}: bus {bus} has no type")
            bus_type = types[type_name].attributes
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            step = 1 if last >= first else -1
            for bit in range(first, last + step, step):
                pins[f"{bus}[{bit}]"] = item.attributes.get("direction")
            for member in item.groups:
                if member.kind == "pin":
                    for name in member.names:
                        name = plain(name)
                        if name not in pins:
                            raise ViewError(f"{path}: pin {name} lies outside bus {bus}")
                        pins[name] = member.attributes.get("direction", pins[name])
    for pin, direction in pins.items():
        if direction is None:
            raise ViewError(f"{path}: pin {pin} has no direction")
    return pins, supplies


# Verilog

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}:;,.=#]", re.S)
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


class Netlist:
    def __init__(self):
        self.ports = {}        # bit: direction
        self.widths = {}       # declared name: list of bits
        self.terminals = {}    # net bit: list of (driver, load)
        self.aliases = []      # pairs of bits joined by assign
        self.instances = 0


def verilog_statements(path):
    with open(path) as handle:
        text = handle.read()
    position = 0
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: unreadable text")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("//", "/*")):
            continue
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield [token]
        else:
            statement.append(token)
    if position != len(text) or statement:
        raise ViewError(f"{path}: unreadable text at the end")


def bits(name, tokens):
    """Bit names of a declaration or reference with a [msb:lsb] range."""
    if not tokens:
        return [name]
    if len(tokens) != 5 or tokens[0] != "[" or tokens[2] != ":" or tokens[4] != "]":
        raise ViewError(f"range {' '.join(tokens)} of {name} not understood")
    first, last = int(tokens[1]), int(tokens[3])
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_verilog(path, module, cells):
    """The flat netlist of one module, its instances' pins typed by cells."""
    netlist = Netlist()
    modules = []
    inside = False

    def expression(tokens):
        """Bits of a net expression, None for a constant bit."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise ViewError(f"{path}: concatenation {' '.join(tokens)} not understood")
            result, part, depth = [], [], 0
            for token in tokens[1:-1]:
                depth += token == "{"
                depth -= token == "}"
                if token == "," and depth == 0:
                    result += expression(part)
                    part = []
                else:
                    part.append(token)
            return result + expression(part)
        if "'" in tokens[0]:
            return [None]
        name = plain(tokens[0])
        if len(tokens) == 1:
            if name not in netlist.widths:
                raise ViewError(f"{path}: net {name} is not declared")
            return netlist.widths[name]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{int(tokens[2])}]"]
        return bits(name, tokens[1:])

    def connect(bit, driver, load):
        if bit is not None:
            netlist.terminals.setdefault(bit, []).append((driver, load))

    for statement in verilog_statements(path):
        word = statement[0] if statement else ""
        if word == "module":
            modules.append(plain(statement[1]))
            inside = modules[-1] == module
            continue
        if word == "endmodule":
            inside = False
            continue
        if not inside or not statement:
            continue
        if word in DIRECTIONS or word in ("wire", "supply0", "supply1", "tri"):
            rest = statement[1:]
            if rest and rest[0] == "wire":
                rest = rest[1:]
            width = []
            if rest and rest[0] == "[":
                width, rest = rest[:5], rest[5:]
            for name in (plain(token) for token in rest if token != ","):
                netlist.widths[name] = bits(name, width)
                if word in DIRECTIONS:
                    for bit in netlist.widths[name]:
                        netlist.ports[bit] = DIRECTIONS[word]
                        connect(bit, word != "output", word != "input")
        elif word == "assign":
            equals = statement.index("=")
            left, right = expression(statement[1:equals]), expression(statement[equals + 1:])
            if len(left) != len(right):
                raise ViewError(f"{path}: assign {' '.join(statement[1:])} joins {len(left)} bits to {len(right)}")
            netlist.aliases += [pair for pair in zip(left, right) if None not in pair]
        else:
            master = plain(word)
            if master not in cells:
                raise ViewError(f"{path}: instance {plain(statement[1])} of {master}, which no LEF defines")
            if statement[2] != "(" or statement[-1] != ")":
                raise ViewError(f"{path}: instance statement {' '.join(statement[:4])} not understood")
            netlist.instances += 1
            pins = {}
            for pin, (direction, use) in cells[master].items():
                pins.setdefault(base_name(pin), (direction, use))
                pins[pin] = (direction, use)
            body = statement[3:-1]
            start = 0
            while start < len(body):
                if body[start] == ",":
                    start += 1
                    continue
                if body[start] != "." or body[start + 2] != "(":
                    raise ViewError(f"{path}: connection {' '.join(body[start:start + 4])} of instance"
                                    f" {plain(statement[1])} not understood")
                pin = plain(body[start + 1])
                depth, end = 0, start + 2
                while True:
                    depth += body[end] == "("
                    depth -= body[end] == ")"
                    if depth == 0:
                        break
                    end += 1
                if pin not in pins:
                    raise ViewError(f"{path}: {master} has no pin {pin} (instance {plain(statement[1])})")
                direction, use = pins[pin]
                if direction is None and use not in SUPPLY_USES:
                    raise ViewError(f"{master} pin {pin} has no DIRECTION in its LEF")
                if use not in SUPPLY_USES:
                    for bit in expression(body[start + 3:end]):
                        connect(bit, direction in ("OUTPUT", "INOUT"), direction in ("INPUT", "INOUT"))
                start = end + 1
    if len(modules) != 1 or modules[0] != module:
        raise ViewError(f"{path}: modules {', '.join(modules) or 'none'}, expected {module} alone (a flat netlist)")
    return netlist


def driven_nets(netlist):
    """Groups of net names that carry a driver and a load; assign joins names."""
    parent = {}

    def root(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for left, right in netlist.aliases:
        parent[root(left)] = root(right)
    groups = {}
    for bit in set(netlist.terminals) | set(parent):
        groups.setdefault(root(bit), set()).add(bit)
    result = []
    for names in groups.values():
        terminals = [terminal for name in names for terminal in netlist.terminals.get(name, [])]
        if len(terminals) >= 2 and any(driver for driver, _ in terminals) and any(load for _, load in terminals):
            result.append(names)
    return result


# SPEF

def read_spef(path):
    """Design name and net names of a SPEF file."""
    design = None
    names = {}
    nets = set()
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("*"):
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = None
            elif keyword in ("*D_NET", "*R_NET"):
                section = None
                if len(words) < 2:
                    raise ViewError(f"{path}:{number}: {keyword} without a net")
                net = words[1]
                if net.startswith("*"):
                    if net not in names:
                        raise ViewError(f"{path}:{number}: {net} is not in the name map")
                    net = names[net]
                nets.add(plain(net))
            elif section == "names" and re.fullmatch(r"\*\d+", keyword):
                if len(words) != 2:
                    raise ViewError(f"{path}:{number}: name map line not understood")
                names[keyword] = words[1]
    if design is None:
        raise ViewError(f"{path}: no *DESIGN line")
    if not nets:
        raise ViewError(f"{path}: no nets")
    return design, nets


# Checks

class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def result(self, check, problems, summary):
        if problems:
            self.failed += 1
            print(f"FAIL {check} {self.level}: {'; '.join(problems)}")
        else:
            print(f"PASS {check} {self.level}: {summary}")

    def run(self, check, function):
        try:
            function()
        except Exception as error:
            self.result(check, [f"could not be checked: {error}"], "")


def compare(problems, left_name, left, right_name, right):
    missing = set(right) - set(left)
    extra = set(left) - set(right)
    if missing:
        problems.append(f"{len(missing)} of {right_name} missing from {left_name} ({shown(missing)})")
    if extra:
        problems.append(f"{len(extra)} of {left_name} not in {right_name} ({shown(extra)})")
    turned = [name for name in set(left) & set(right) if left[name] != right[name]]
    if turned:
        name = sorted(turned)[0]
        problems.append(f"{len(turned)} pins of another direction, {name} {left[name]} in {left_name},"
                        f" {right[name]} in {right_name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="the level's hand-off folder")
    parser.add_argument("--cells", nargs="+", required=True, help="LEF files of every instantiated master")
    arguments = parser.parse_args()

    level = arguments.level
    folder = arguments.views
    report = Report(level)
    path = {
        "gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v", "lvs": f"{level}_lvs.v",
        **{f"lib_{corner}": f"{level}_{corner}.lib" for corner in CORNERS},
        **{f"spef_{corner}": f"{level}_{corner}.spef" for corner in CORNERS},
        **{f"sdc_{mode}": f"{level}_{mode}.sdc" for mode in MODES},
    }
    path = {key: os.path.join(folder, name) for key, name in path.items()}

    # Files
    missing = [os.path.basename(name) for name in path.values()
               if not os.path.isfile(name) or os.path.getsize(name) == 0]
    sources = os.path.join(folder, "source")
    if not os.path.isdir(sources) or not any(name.endswith(".sdc") for name in os.listdir(sources)):
        missing.append("source/*.sdc")
    report.result("files", [f"missing or empty: {', '.join(missing)}"] if missing else [],
                  f"{len(path)} views and the constraint sources present")

    views = {}

    # LEF pins against the netlists' ports
    def check_lef():
        cells = {}
        for lef in arguments.cells:
            cells.update(read_lef(lef))
        macros = read_lef(path["lef"])
        if level not in macros:
            raise ViewError(f"{path['lef']} has no macro {level}")
        pins = macros[level]
        cells[level] = pins
        for pin, (direction, use) in pins.items():
            if direction is None and use not in SUPPLY_USES:
                raise ViewError(f"{path['lef']}: pin {pin} has no DIRECTION")
        signals = {pin: direction for pin, (direction, use) in pins.items() if use not in SUPPLY_USES}
        supplies = {pin for pin, (direction, use) in pins.items() if use in SUPPLY_USES}
        views.update(signals=signals, supplies=supplies)
        netlist = read_verilog(path["netlist"], level, cells)
        views.update(netlist=netlist)
        lvs = read_verilog(path["lvs"], level, cells)
        problems = []
        compare(problems, f"{level}.lef", signals, f"{level}.v ports", netlist.ports)
        lvs_supplies = set(lvs.ports) - set(netlist.ports)
        compare(problems, f"{level}.lef supply pins", dict.fromkeys(supplies),
                f"{level}_lvs.v supply ports", dict.fromkeys(lvs_supplies))
        compare(problems, f"{level}_lvs.v signal ports",
                {pin: lvs.ports[pin] for pin in set(lvs.ports) - lvs_supplies}, f"{level}.v ports", netlist.ports)
        report.result("lef.pins", problems, f"{len(signals)} signal and {len(supplies)} supply pins match"
                      f" the ports of {level}.v and {level}_lvs.v")

    report.run("lef.pins", check_lef)

    # Liberty pins against the LEF's pins
    for corner in CORNERS:
        def check_lib(corner=corner):
            if "signals" not in views:
                raise ViewError(f"the pins of {level}.lef are not known (see lef.pins)")
            pins, supplies = liberty_pins(path[f"lib_{corner}"], level)
            directions = {pin: direction.upper() for pin, direction in pins.items()}
            directions.update(dict.fromkeys(supplies, "INOUT"))
            # A timing model writes the supply pins as inputs; their
            # direction is left unchecked.
            expected = dict(views["signals"])
            expected.update({pin: directions.get(pin, "INOUT") for pin in views["supplies"]})
            problems = []
            compare(problems, f"{level}_{corner}.lib", directions, f"{level}.lef", expected)
            report.result(f"lib.pins.{corner}", problems, f"{len(directions)} pins match {level}.lef")

        report.run(f"lib.pins.{corner}", check_lib)

    # SPEF nets against the netlist's nets
    for corner in CORNERS:
        def check_spef(corner=corner):
            if "netlist" not in views:
                raise ViewError(f"the nets of {level}.v are not known (see lef.pins)")
            design, nets = read_spef(path[f"spef_{corner}"])
            if "driven" not in views:
                views["driven"] = driven_nets(views["netlist"])
                views["known"] = {bit for declared in views["netlist"].widths.values() for bit in declared}
            problems = []
            if design != level:
                problems.append(f"*DESIGN is {design}")
            absent = [min(names) for names in views["driven"] if not names & nets]
            if absent:
                problems.append(f"{len(absent)} of {len(views['driven'])} driven and loaded nets of {level}.v"
                                f" not in the SPEF ({shown(absent)})")
            unknown = nets - views["known"]
            if unknown:
                problems.append(f"{len(unknown)} SPEF nets not in {level}.v ({shown(unknown)})")
            report.result(f"spef.nets.{corner}", problems, f"{len(views['driven'])} driven and loaded nets of"
                          f" {level}.v in {len(nets)} SPEF nets")

        report.run(f"spef.nets.{corner}", check_spef)

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
