#!/usr/bin/env python3
"""Scan chain tracer and shift bench generator for gate-level netlists."""

import argparse
import json
import os
import re
import sys


class NetlistError(Exception):
    pass


# Tokens
TOKEN = re.compile(r"""
    (?P<esc>\\\S+)
  | (?P<id>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<num>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<other>\S)
""", re.X)
COMMENT = re.compile(r"(\\\S+)|(//[^\n]*)|(/\*.*?\*/)", re.S)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def blank_comments(text):
    # Comments become spaces so that token offsets still index the text
    def repl(match):
        if match.group(1):
            return match.group(1)
        return re.sub(r"[^\n]", " ", match.group(0))
    return COMMENT.sub(repl, text)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(blank_comments(text)):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "esc":
            name = value[1:]
            value = name if SIMPLE.match(name) else "\\" + name + " "
            kind = "id"
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return ["1'b%d" % ((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    base = rest[0].lower() if rest[0] not in "sS" else rest[1].lower()
    digits = rest[1:] if rest[0] not in "sS" else rest[2:]
    width = int(size) if size else 32
    bits_per = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per is None:
        value = int(digits)
        return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    bits = []
    for digit in digits.lower():
        if digit in "xz?":
            bits.extend(["1'bx"] * bits_per)
        else:
            value = int(digit, 16)
            bits.extend("1'b%d" % ((value >> bit) & 1) for bit in range(bits_per - 1, -1, -1))
    bits = bits[-width:]
    return ["1'b0"] * (width - len(bits)) + bits


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}      # pin -> (bits, expression start, expression end)
        self.span = None


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []   # (lhs bits, rhs bits)
        self.body = None
        self.end = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text)
        self.position = 0

    def error(self, message):
        if self.position < len(self.tokens):
            line = self.text.count("\n", 0, self.tokens[self.position][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise NetlistError("%s:%d: %s" % (self.path, line, message))

    def peek(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.error("expected '%s', found '%s'" % (value, token[1]))
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            token = self.take()
            if token[1] != "module":
                self.error("expected 'module', found '%s'" % token[1])
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1], self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "id":
                    module.ports.append(token[1])
            self.take(")")
        module.body = self.take(";")[3]
        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                module.end = token[2]
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif token[0] == "id":
                self.instance(module)
            else:
                self.error("unexpected '%s' in module %s" % (word, module.name))

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bus = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if bus:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.error("bad declaration")

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.error("unsupported concatenation")
        if token[0] == "num":
            self.take()
            return constant_bits(token[1])
        if token[0] != "id":
            self.error("unexpected '%s' in a connection" % token[1])
        self.take()
        name = token[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        self.take("]")
        return ["%s[%d]" % (name, high)]

    def assign(self, module):
        self.take("assign")
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            if len(lhs) != len(rhs):
                self.error("assign widths differ")
            module.assigns.append((lhs, rhs))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.error("bad assign")

    def instance(self, module):
        cell_token = self.take()
        cell = cell_token[1]
        if self.peek()[1] == "#":
            self.take()
            depth = 0
            while True:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        name_token = self.take()
        if name_token[0] != "id":
            self.error("bad instance name")
        instance = Instance(cell, name_token[1])
        self.take("(")
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    self.error("only named connections are supported (%s)" % instance.name)
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                start = self.peek()[2]
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                end = self.peek()[2]
                self.take(")")
                instance.pins[pin] = (bits, start, end)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                break
        self.take(")")
        instance.span = (cell_token[2], self.take(";")[3])
        module.instances.append(instance)


# Kit models
def kit_files(kit):
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    return {
        "stdcell": [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")],
        "io": [os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")],
        "sram": os.path.join(kit, "sg13g2_sram", "verilog"),
    }


MODEL = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
PORT_DECL = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", re.M)


def read_models(paths):
    models = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError("missing model file %s" % path)
        with open(path) as handle:
            text = handle.read()
        for match in MODEL.finditer(text):
            pins = {}
            for decl in PORT_DECL.finditer(match.group(2)):
                width = None
                if decl.group(2):
                    width = (int(decl.group(3)), int(decl.group(4)))
                for name in decl.group(5).split(","):
                    name = name.strip()
                    if name:
                        pins[name] = (decl.group(1), width)
            models[match.group(1)] = {"pins": pins, "file": path}
    return models


class Library:
    """Pin directions of the kit cells and of the partition"""

    def __init__(self, kit):
        self.files = kit_files(kit)
        self.models = read_models(self.files["stdcell"] + self.files["io"])
        self.sram_files = {}

    def sram(self, cell):
        path = os.path.join(self.files["sram"], cell + ".v")
        if not os.path.isfile(path):
            raise NetlistError("no model for SRAM %s in %s" % (cell, self.files["sram"]))
        self.models.update(read_models([path]))
        core = "RM_IHPSG13_1P_core_behavioral_bm_bist.v" if "_1P_" in cell \
            else "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        self.sram_files[cell] = [path, os.path.join(self.files["sram"], core)]

    def add_module(self, module):
        pins = {}
        for port in module.ports:
            pins[port] = (module.direction[port], module.ranges.get(port))
        self.models[module.name] = {"pins": pins, "file": module.path}

    def pins(self, cell):
        if cell not in self.models and cell.startswith("RM_IHPSG13_"):
            self.sram(cell)
        model = self.models.get(cell)
        return model["pins"] if model else None


def physical_only(cell):
    return cell.startswith("bondpad_")


def scan_flop(pins):
    return pins is not None and "SCD" in pins


def sequential(cell):
    return re.match(r"sg13g2_(s?df|dl[hl])", cell) is not None


class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        for index, instance in enumerate(module.instances):
            pins = library.pins(instance.cell)
            if pins is None:
                if not physical_only(instance.cell):
                    self.unknown.add(instance.cell)
                continue
            for pin, (bits, _, _) in instance.pins.items():
                if pin not in pins:
                    raise NetlistError("%s: pin %s of %s is not on cell %s"
                                       % (module.name, pin, instance.name, instance.cell))
                direction = pins[pin][0]
                if direction == "inout" and instance.cell.startswith("sg13g2_IOPad"):
                    # The pad pin of an input pad is read, that of an output pad driven
                    direction = "output" if "c2p" in pins else "input"
                target = self.drivers if direction == "output" else self.loads
                for position, net in enumerate(bits):
                    target.setdefault(net, []).append((index, pin, position))
        for port in module.ports:
            direction = module.direction.get(port)
            if direction is None:
                raise NetlistError("%s: port %s has no direction" % (module.name, port))
            for net in module.bits(port):
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", port, net))
                else:
                    self.loads.setdefault(net, []).append(("port", port, net))
        for index, (lhs, rhs) in enumerate(module.assigns):
            for position, (left, right) in enumerate(zip(lhs, rhs)):
                self.loads.setdefault(right, []).append(("assign", index, position))
                self.drivers.setdefault(left, []).append(("assign", index, position))

    def net(self, instance, pin):
        bits = instance.pins.get(pin, ([], 0, 0))[0]
        return bits[0] if len(bits) == 1 else None


class Tracer:
    def __init__(self, module, library, segments):
        self.module = module
        self.library = library
        self.segments = segments    # cell -> partition chain
        self.connect = Connectivity(module, library)
        self.instances = module.instances
        self.test_mode = self.test_mode_nets()

    def test_mode_nets(self):
        nets = set()
        if "test_mode" not in self.module.direction:
            return nets
        pending = list(self.module.bits("test_mode"))
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for load in self.connect.loads.get(net, []):
                if load[0] == "assign":
                    pending.append(self.module.assigns[load[1]][0][load[2]])
                    continue
                if load[0] == "port":
                    continue
                instance = self.instances[load[0]]
                if re.match(r"sg13g2_(buf|dlygate)", instance.cell) and load[1] == "A":
                    pending.append(self.connect.net(instance, "X"))
                elif instance.cell == "sg13g2_IOPadIn" and load[1] == "pad":
                    pending.append(self.connect.net(instance, "p2c"))
        nets.discard(None)
        return nets

    def passing(self, instance, pin):
        """The output net and inversion of a cell that passes the chain from pin"""
        cell = instance.cell
        if re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
            return self.connect.net(instance, "X"), 0
        if cell.startswith("sg13g2_inv_") and pin == "A":
            return self.connect.net(instance, "Y"), 1
        gate = re.match(r"sg13g2_(n?)and([234])_", cell)
        if gate and pin in "ABCD"[:int(gate.group(2))]:
            for other in "ABCD"[:int(gate.group(2))]:
                if other == pin:
                    continue
                net = self.connect.net(instance, other)
                if net not in self.test_mode and net != "1'b1":
                    return None
            if gate.group(1):
                return self.connect.net(instance, "Y"), 1
            return self.connect.net(instance, "X"), 0
        if cell.startswith("sg13g2_IOPadOut") and pin == "c2p":
            return self.connect.net(instance, "pad"), 0
        if cell == "sg13g2_IOPadIn" and pin == "pad":
            return self.connect.net(instance, "p2c"), 0
        return None

    def sinks(self, start):
        """Chain sinks reached from a net through buffers, inverters and gates"""
        found = []
        pending = [(start, 0, [])]
        visited = set()
        while pending:
            net, inversions, path = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for load in self.connect.loads.get(net, []):
                if load[0] == "port":
                    if load[1] == "scan_out":
                        found.append({"kind": "port", "name": load[2], "net": net,
                                      "inversions": inversions, "path": path})
                    continue
                if load[0] == "assign":
                    pending.append((self.module.assigns[load[1]][0][load[2]], inversions,
                                    path + ["assign"]))
                    continue
                instance = self.instances[load[0]]
                pin = load[1]
                pins = self.library.pins(instance.cell)
                if scan_flop(pins) and pin == "SCD":
                    kind = "flop"
                elif re.match(r"sg13g2_dll", instance.cell) and pin == "D":
                    kind = "latch"
                elif instance.cell in self.segments and pin == self.segments[instance.cell]["in"]:
                    kind = "segment"
                else:
                    step = self.passing(instance, pin)
                    if step:
                        pending.append((step[0], inversions + step[1],
                                        path + [instance.name + " (" + instance.cell + ")"]))
                    continue
                found.append({"kind": kind, "index": load[0], "name": instance.name,
                              "cell": instance.cell, "net": net,
                              "inversions": inversions, "path": path})
        return found

    def output_of(self, sink):
        instance = self.instances[sink["index"]]
        if sink["kind"] == "segment":
            return self.connect.net(instance, self.segments[instance.cell]["out"])
        return self.connect.net(instance, "Q")

    def trace(self, in_port, out_port):
        chain = {"in": in_port, "out": out_port, "flops": 0, "latches": 0,
                 "inversions": 0, "elements": [], "errors": []}
        net = in_port
        on_chain = set()
        while True:
            found = self.sinks(net)
            if not found:
                chain["errors"].append("broken after %s: net %s reaches no scan flop, latch or scan output"
                                       % (chain["elements"][-1]["name"] if chain["elements"]
                                          else in_port, net))
                return chain
            if len(found) > 1:
                names = ", ".join(item["name"] for item in found[:4])
                chain["errors"].append("forks at net %s into %s" % (net, names))
                return chain
            sink = found[0]
            chain["inversions"] += sink["inversions"]
            if sink["kind"] == "port":
                if sink["name"] != out_port:
                    chain["errors"].append("ends at %s instead of %s" % (sink["name"], out_port))
                chain["end_path"] = sink["path"]
                return chain
            if sink["index"] in on_chain:
                chain["errors"].append("loops back to %s" % sink["name"])
                return chain
            on_chain.add(sink["index"])
            element = {"kind": sink["kind"], "name": sink["name"], "cell": sink["cell"],
                       "index": sink["index"], "in_net": sink["net"],
                       "direct": not sink["path"], "path": sink["path"]}
            if sink["kind"] == "flop":
                chain["flops"] += 1
            elif sink["kind"] == "latch":
                chain["latches"] += 1
            else:
                segment = self.segments[sink["cell"]]
                chain["flops"] += segment["flops"]
                chain["latches"] += segment["latches"]
                chain["inversions"] += segment["inversions"]
            net = self.output_of(sink)
            element["out_net"] = net
            chain["elements"].append(element)
            if net is None:
                chain["errors"].append("%s has no single output net" % sink["name"])
                return chain

    def clock_root(self, net):
        """The port at the root of a clock net in shift, with its inversions"""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.connect.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions, "net %s has %d drivers" % (net, len(drivers))
            driver = drivers[0]
            if driver[0] == "port":
                return driver[1] if len(self.module.bits(driver[1])) == 1 else net, inversions, None
            if driver[0] == "assign":
                net = self.module.assigns[driver[1]][1][driver[2]]
                continue
            instance = self.instances[driver[0]]
            cell = instance.cell
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = self.connect.net(instance, "A")
            elif cell.startswith("sg13g2_inv_"):
                net = self.connect.net(instance, "A")
                inversions += 1
            elif re.match(r"sg13g2_s?lgcp", cell):
                net = self.connect.net(instance, "CLK")
            elif cell.startswith("sg13g2_mux2_"):
                select = self.connect.net(instance, "S")
                if select in self.test_mode or select == "1'b1":
                    net = self.connect.net(instance, "A1")
                elif select == "1'b0":
                    net = self.connect.net(instance, "A0")
                else:
                    return None, inversions, "mux %s selects on %s" % (instance.name, select)
            elif cell == "sg13g2_IOPadIn":
                net = self.connect.net(instance, "pad")
            else:
                return None, inversions, "stops at %s (%s)" % (instance.name, cell)
        return None, inversions, "loops at net %s" % net

    def clocks(self):
        """Clock roots of every scan flop and latch, and of the partitions' clock pins"""
        roots = {}
        errors = []
        for instance in self.instances:
            pins = self.library.pins(instance.cell)
            wanted = []
            if scan_flop(pins) or re.match(r"sg13g2_dll", instance.cell):
                wanted = ["CLK" if "CLK" in pins else "GATE_N"]
            elif instance.cell in self.segments:
                wanted = self.segments[instance.cell]["clocks"]
            for pin in wanted:
                root, inversions, problem = self.clock_root(self.connect.net(instance, pin))
                if problem:
                    errors.append("clock of %s pin %s: %s" % (instance.name, pin, problem))
                    continue
                latch = pin == "GATE_N"
                if inversions % 2 and not latch:
                    errors.append("scan flop %s takes an inverted clock from %s"
                                  % (instance.name, root))
                roots[root] = roots.get(root, 0) + 1
        return roots, errors


# Spare flops stay off the chains: a flop counts as one only by its name and
# with its data, scan data and scan enable all on tie cells.
SPARE_PREFIXES = ("chan_spare_", "top_spare_")


def tied_spare(tracer, instance):
    if not plain(instance.name).startswith(SPARE_PREFIXES):
        return False
    for pin in ("D", "SCD", "SCE"):
        drivers = tracer.connect.drivers.get(tracer.connect.net(instance, pin), [])
        if len(drivers) != 1 or drivers[0][0] in ("port", "assign") or \
                not tracer.instances[drivers[0][0]].cell.startswith("sg13g2_tie"):
            return False
    return True


def chain_ports(module):
    if module.direction.get("scan_in") != "input" or module.direction.get("scan_out") != "output":
        raise NetlistError("%s has no scan_in input and scan_out output" % module.name)
    if module.ranges.get("scan_in") != module.ranges.get("scan_out"):
        raise NetlistError("%s: scan_in and scan_out differ in width" % module.name)
    return sorted(zip(module.bits("scan_in"), module.bits("scan_out")),
                  key=lambda pair: int(re.sub(r"\D", "", pair[0]) or 0))


def trace_level(module, library, segments, report):
    tracer = Tracer(module, library, segments)
    failures = 0
    if tracer.connect.unknown:
        for cell in sorted(tracer.connect.unknown):
            report("FAIL %s: no model for cell %s" % (module.name, cell))
        failures += len(tracer.connect.unknown)

    chains = []
    owner = {}
    for number, (in_port, out_port) in enumerate(chain_ports(module)):
        chain = tracer.trace(in_port, out_port)
        chain["number"] = number
        for element in chain["elements"]:
            owner.setdefault(element["index"], []).append(number)
        chains.append(chain)

    # Every scan flop on exactly one chain
    missing = []
    doubled = []
    flop_count = 0
    spare_count = 0
    partition_count = 0
    for index, instance in enumerate(tracer.instances):
        pins = library.pins(instance.cell)
        if scan_flop(pins) and index not in owner and tied_spare(tracer, instance):
            spare_count += 1
            continue
        if scan_flop(pins):
            flop_count += 1
        elif instance.cell in segments:
            partition_count += 1
        else:
            continue
        chains_of = owner.get(index, [])
        if not chains_of:
            missing.append(instance.name)
        elif len(chains_of) > 1:
            doubled.append(instance.name)
    lockups = [instance.name for index, instance in enumerate(tracer.instances)
               if instance.name.startswith("scan_lockup_") and re.match(r"sg13g2_dll", instance.cell)
               and index not in owner]

    roots, clock_errors = tracer.clocks()

    for chain in chains:
        state = "FAIL" if chain["errors"] else "PASS"
        failures += bool(chain["errors"])
        report("%s %s chain %d %s -> %s: %d flops, %d lockup latches, %d inversions%s"
               % (state, module.name, chain["number"], chain["in"], chain["out"], chain["flops"],
                  chain["latches"], chain["inversions"],
                  "" if not chain["errors"] else ", " + "; ".join(chain["errors"])))
    for kind, names in (("scan flops on no chain", missing), ("scan flops on two chains", doubled),
                        ("lockup latches on no chain", lockups)):
        if names:
            failures += 1
            report("FAIL %s: %d %s: %s%s" % (module.name, len(names), kind,
                                                        ", ".join(names[:5]),
                                                        " ..." if len(names) > 5 else ""))
    for error in clock_errors[:10]:
        report("FAIL %s: %s" % (module.name, error))
    failures += len(clock_errors)
    partitions = " and %d partitions" % partition_count if partition_count else ""
    report("%s %s: %d scan flops%s, %d on chains, %d spare flops with tied inputs apart, "
           "clock loads in shift %s"
           % ("FAIL" if failures else "PASS", module.name, flop_count, partitions,
              flop_count + partition_count - len(missing), spare_count,
              ", ".join("%s (%d)" % item for item in sorted(roots.items()))))
    return chains, roots, failures


def plain(name):
    return name.replace("\\", "").strip()


def compare_stitch(path, chains, report):
    """Chain lengths and flop order against the stitcher's own record"""
    if not os.path.isfile(path):
        raise NetlistError("missing stitch report %s" % path)
    recorded = {}
    flops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "flop" and len(fields) == 3:
                flops.append(plain(fields[1]))
            elif fields[0] == "chain" and len(fields) == 5:
                recorded[fields[2]] = (int(fields[4]), flops)
                flops = []
            elif fields[0] != "lockup":
                raise NetlistError("%s:%d: unexpected line" % (path, number))
    failures = 0
    for chain in chains:
        if chain["in"] not in recorded:
            continue
        length, names = recorded.pop(chain["in"])
        traced = [plain(element["name"]) for element in chain["elements"] if element["kind"] == "flop"]
        if len(names) != length:
            raise NetlistError("%s: chain at %s lists %d flops but counts %d"
                               % (path, chain["in"], len(names), length))
        differ = [index for index, (left, right) in enumerate(zip(traced, names)) if left != right]
        if len(traced) != length or differ:
            failures += 1
            where = ", first difference at flop %d (%s, stitched %s)" % (
                differ[0] + 1, traced[differ[0]], names[differ[0]]) if differ else ""
            report("FAIL stitch report: chain at %s has %d flops traced, %d stitched%s"
                   % (chain["in"], len(traced), length, where))
        else:
            report("PASS stitch report: chain at %s has the %d stitched flops in order"
                   % (chain["in"], length))
    for port in recorded:
        failures += 1
        report("FAIL stitch report: chain at %s was not traced" % port)
    return failures


def load(path):
    if not os.path.isfile(path):
        raise NetlistError("missing netlist %s" % path)
    return Parser(path).modules()


def command_trace(args):
    library = Library(args.kit)
    report = print
    top_modules = load(args.netlist)
    if args.level not in top_modules:
        raise NetlistError("%s holds no module %s" % (args.netlist, args.level))
    result = {"level": args.level, "netlists": [os.path.abspath(args.netlist)], "levels": []}
    segments = {}
    failures = 0

    if args.level == "fce_chip":
        if not args.partition:
            raise NetlistError("fce_chip needs the partition netlist")
        partition_modules = load(args.partition)
        if "fce_chan" not in partition_modules:
            raise NetlistError("%s holds no module fce_chan" % args.partition)
        partition = partition_modules["fce_chan"]
        library.add_module(partition)
        chains, roots, count = trace_level(partition, library, {}, report)
        failures += count
        if len(chains) != 1:
            raise NetlistError("fce_chan has %d chains, one expected" % len(chains))
        segments["fce_chan"] = {"in": "scan_in", "out": "scan_out", "flops": chains[0]["flops"],
                                "latches": chains[0]["latches"],
                                "inversions": chains[0]["inversions"], "clocks": sorted(roots)}
        result["netlists"].append(os.path.abspath(args.partition))
        result["levels"].append({"module": "fce_chan", "chains": chains, "clocks": roots})

    chains, roots, count = trace_level(top_modules[args.level], library, segments, report)
    failures += count
    if args.stitch:
        failures += compare_stitch(args.stitch, chains, report)
    result["levels"].append({"module": args.level, "chains": chains, "clocks": roots})
    result["chains"] = [{"number": chain["number"], "in": chain["in"], "out": chain["out"],
                         "length": chain["flops"], "inversions": chain["inversions"]}
                        for chain in chains]
    result["clocks"] = sorted(roots)
    result["failures"] = failures

    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    summary = "%s trace %s: %d chains, %d failures" % ("FAIL" if failures else "PASS",
                                                       args.level, len(chains), failures)
    print(summary)
    return 1 if failures else 0


# Shift bench
def clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp", cell) is not None


def shift_cone(module, library, partition_inputs, chains):
    """Instances that can reach the given chains, their clocks, resets or enables in shift

    Scan flops keep every input but D, and scan clock gates every input but
    GATE, because their SCE overrides these pins in shift. If an SCE is not
    asserted, the open pin gives an unknown and the chain fails.
    Returns the kept instance indices and the input ports they read.
    """
    connect = Connectivity(module, library)
    kept = set()
    ports = set()
    pending = []

    def read(index):
        instance = module.instances[index]
        pins = library.pins(instance.cell)
        for pin, (bits, _, _) in instance.pins.items():
            direction = pins[pin][0]
            if instance.cell in partition_inputs:
                if pin not in partition_inputs[instance.cell]:
                    continue
            elif direction == "output" or (pin == "D" and scan_flop(pins)) \
                    or (pin == "GATE" and "SCE" in pins):
                continue
            if direction == "inout" and instance.cell.startswith("sg13g2_IOPad") and "c2p" in pins:
                continue
            pending.extend(bits)

    names = {instance.name: index for index, instance in enumerate(module.instances)}
    for chain in chains:
        for element in chain["elements"]:
            if element["name"] not in names:
                raise NetlistError("%s: no instance %s of the trace" % (module.name, element["name"]))
            kept.add(names[element["name"]])
            read(names[element["name"]])
        pending.append(chain["out"])
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for driver in connect.drivers.get(net, []):
            if driver[0] == "port":
                ports.add(driver[1])
            elif driver[0] == "assign":
                pending.append(module.assigns[driver[1]][1][driver[2]])
            elif driver[0] not in kept:
                kept.add(driver[0])
                read(driver[0])
    return kept, ports


def delayed_netlist(module_map, path, out_path, delay, cones):
    """Copy of a netlist with a clock-to-output delay on every flop and latch

    Instances outside the shift cone are left out when cones are given.
    """
    with open(path) as handle:
        text = handle.read()
    edits = []
    count = 0
    removed = 0
    for module in module_map.values():
        wires = []
        extra = []
        for index, instance in enumerate(module.instances):
            if cones is not None and module.name in cones and index not in cones[module.name]:
                edits.append((instance.span[0], instance.span[1], ""))
                removed += 1
                continue
            if not sequential(instance.cell) or float(delay) == 0:
                continue
            for pin in ("Q", "Q_N"):
                if pin not in instance.pins:
                    continue
                bits, start, end = instance.pins[pin]
                if len(bits) != 1 or bits[0].startswith("1'b"):
                    continue
                wire = "scan_sim_q_%d" % count
                count += 1
                edits.append((start, end, wire))
                wires.append("\n wire %s;" % wire)
                extra.append(" assign #(%s) %s = %s;\n" % (delay, text[start:end].strip(), wire))
        edits.append((module.body, module.body, "".join(wires)))
        edits.append((module.end, module.end, "".join(extra)))
    edits.sort()
    pieces = ["`timescale 1ns/1ps\n"]
    last = 0
    for start, end, new in edits:
        pieces.append(text[last:start])
        pieces.append(new)
        last = end
    pieces.append(text[last:])
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))
    return count, removed


def port_width(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        return "[%d:%d] " % (msb, lsb)
    return ""


def command_bench(args):
    library = Library(args.kit)
    with open(args.trace) as handle:
        trace = json.load(handle)
    level = trace["level"]
    netlists = [args.netlist] + ([args.partition] if level == "fce_chip" else [])
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    parsed = [load(path) for path in netlists]
    top = parsed[0].get(level)
    if top is None:
        raise NetlistError("%s holds no module %s" % (netlists[0], level))

    if level == "fce_chip":
        if "fce_chan" not in parsed[1]:
            raise NetlistError("%s holds no module fce_chan" % netlists[1])
        library.add_module(parsed[1]["fce_chan"])
    chains = trace["chains"]
    if args.chains:
        chains = [chain for chain in chains if chain["number"] in args.chains]
        if len(chains) != len(set(args.chains)):
            raise NetlistError("the trace has no chain %s" % args.chains)
    selected = [chain["number"] for chain in chains]

    # Shift cones, the partition's first
    cones = None
    if not args.full:
        cones = {}
        partition_inputs = {}
        for entry in trace["levels"]:
            modules = parsed[0] if entry["module"] == level else parsed[1]
            module = modules[entry["module"]]
            wanted = [chain for chain in entry["chains"]
                      if entry["module"] != level or chain["number"] in selected]
            cones[module.name], ports = shift_cone(module, library, partition_inputs, wanted)
            partition_inputs[module.name] = ports
            print("%s: %d of %d instances in the shift cone of chains %s, inputs %s"
                  % (module.name, len(cones[module.name]), len(module.instances),
                     ", ".join(str(chain["number"]) for chain in wanted), ", ".join(sorted(ports))))

    # Netlists with delayed flop outputs
    sources = []
    cells = set()
    for number, (path, modules) in enumerate(zip(netlists, parsed)):
        for module in modules.values():
            cells.update(instance.cell for index, instance in enumerate(module.instances)
                         if cones is None or index in cones.get(module.name, [index]))
        out_path = os.path.join(args.out, "sim_%d_%s" % (number, os.path.basename(path)))
        count, removed = delayed_netlist(modules, path, out_path, args.delay, cones)
        print("%s: %d flop and latch outputs delayed by %s ns, %d instances left out"
              % (out_path, count, args.delay, removed))
        sources.append(out_path)

    # Models
    files = list(library.files["stdcell"]) + list(library.files["io"])
    stubs = []
    for cell in sorted(cells):
        if cell == "fce_chan" and level == "fce_chip":
            continue
        if library.pins(cell) is None:
            if physical_only(cell):
                stubs.append(cell)
                continue
            raise NetlistError("no simulation model for cell %s" % cell)
    for paths in library.sram_files.values():
        for path in paths:
            if path not in files:
                files.append(path)
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError("missing model file %s" % path)

    # Every clock input of the partition takes the shift clock. At the chip
    # only the ports at the clock roots of the trace do, which is the clk_core
    # pad alone while the bypass muxes reach every clock net.
    clocks = set(trace["clocks"])
    if level == "fce_chan":
        clocks |= {port for port in ("clk_core", "clk_d4", "rclk") if port in top.direction}
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + args.margin + 20
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(bench_text(top, chains, clocks, cycles, args.margin, stubs))
    with open(os.path.join(args.out, "files.txt"), "w") as handle:
        handle.write("\n".join([bench] + sources + files) + "\n")
    print("bench %s: %d chains, longest %d, %d cycles, clocks %s"
          % (bench, len(chains), longest, cycles, ", ".join(sorted(clocks))))
    return 0


def bench_text(top, chains, clocks, cycles, margin, stubs):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in stubs:
        lines.append("module %s (pad);" % cell)
        lines.append("    inout pad;")
        lines.append("endmodule")
        lines.append("")
    count = len(chains)
    lines += [
        "module scan_shift_tb;",
        "",
        "    localparam int CHAINS = %d;" % count,
        "    localparam int CYCLES = %d;" % cycles,
        "    localparam int MARGIN = %d;" % margin,
        "",
        "    reg clock = 1'b0;",
        "    always #20 clock = ~clock;",
        "",
    ]

    # Ports
    connections = []
    for port in top.ports:
        direction = top.direction[port]
        width = port_width(top, port)
        if direction == "input":
            if port in clocks:
                lines.append("    wire %s%s = clock;" % (width, port))
            elif port in ("test_mode", "scan_en") or port.endswith("rst_n"):
                lines.append("    reg %s%s = '1;" % (width, port))
            else:
                lines.append("    reg %s%s = '0;" % (width, port))
        else:
            lines.append("    wire %s%s;" % (width, port))
        connections.append("        .%s(%s)" % (port, port))
    lines.append("")
    lines.append("    %s dut (" % top.name)
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")

    # Chain table
    lines += [
        "    int number [CHAINS];",
        "    int length [CHAINS];",
        "    bit inverted [CHAINS];",
        "    reg sent [CHAINS*CYCLES];",
        "    reg seen [CHAINS*CYCLES];",
        "    reg [31:0] lfsr [CHAINS];",
        "    int errors;",
        "    int checked;",
        "    int first;",
        "    int failed;",
        "    int delay;",
        "    int matched;",
        "    int bad;",
        "    reg polarity;",
        "",
        "    initial begin",
    ]
    for position, chain in enumerate(chains):
        lines.append("        number[%d] = %d;" % (position, chain["number"]))
        lines.append("        length[%d] = %d;" % (position, chain["length"]))
        lines.append("        inverted[%d] = %d;" % (position, chain["inversions"] % 2))
    lines += [
        "        for (int c = 0; c < CHAINS; c++) lfsr[c] = 32'h1234_5678 + 32'h0101_0101 * c;",
        "        failed = 0;",
        "",
        "        // Shift: drive away from the rising edge, sample just before the next one",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            @(posedge clock);",
        "            #10;",
        "            for (int c = 0; c < CHAINS; c++) begin",
        "                lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};",
        "                sent[c*CYCLES+cycle] = lfsr[c][0];",
        "            end",
    ]
    for position, chain in enumerate(chains):
        lines.append("            %s = sent[%d*CYCLES+cycle];" % (chain["in"], position))
    lines.append("            #25;")
    for position, chain in enumerate(chains):
        lines.append("            seen[%d*CYCLES+cycle] = %s;" % (position, chain["out"]))
    lines += [
        "        end",
        "",
        "        // Each output repeats its input, delayed by the chain length",
        "        for (int c = 0; c < CHAINS; c++) begin",
        "            errors = 0;",
        "            checked = 0;",
        "            first = -1;",
        "            for (int cycle = length[c]; cycle < CYCLES; cycle++) begin",
        "                checked++;",
        "                if (seen[c*CYCLES+cycle] !== (sent[c*CYCLES+cycle-length[c]] ^ inverted[c])) begin",
        "                    if (first < 0) first = cycle;",
        "                    errors++;",
        "                end",
        "            end",
        "            if (errors == 0 && checked >= length[c] + MARGIN) begin",
        "                $display(\"PASS chain %0d: length %0d, inverted %0d, %0d cycles checked after the fill\",",
        "                         number[c], length[c], inverted[c], checked);",
        "            end else begin",
        "                failed++;",
        "                $display(\"FAIL chain %0d: length %0d, inverted %0d, %0d of %0d cycles wrong, first at cycle %0d\",",
        "                         number[c], length[c], inverted[c], errors, checked, first);",
        "                // The nearest delay that the output does follow",
        "                for (delay = (length[c] > 64 ? length[c] - 64 : 0); delay <= length[c] + 64; delay++) begin",
        "                    for (int p = 0; p < 2; p++) begin",
        "                        polarity = p;",
        "                        matched = 0;",
        "                        bad = 0;",
        "                        for (int cycle = delay; cycle < CYCLES; cycle++) begin",
        "                            if (seen[c*CYCLES+cycle] === (sent[c*CYCLES+cycle-delay] ^ polarity)) matched++;",
        "                            else bad++;",
        "                        end",
        "                        if (bad == 0 && matched > MARGIN)",
        "                            $display(\"NOTE chain %0d: output follows the input delayed by %0d cycles, inverted %0d\",",
        "                                     number[c], delay, polarity);",
        "                    end",
        "                end",
        "            end",
        "        end",
        "        $display(\"SUMMARY %0d of %0d chains pass after %0d shift cycles\", CHAINS - failed, CHAINS, CYCLES);",
        "        if (failed == 0) $display(\"BENCH PASS\");",
        "        else $display(\"BENCH FAIL\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# Negative case
def command_spoil(args):
    """Reconnect one scan flop's SCD so that the chain skips its predecessor"""
    with open(args.trace) as handle:
        trace = json.load(handle)
    level = trace["levels"][-1]
    best = None
    for chain in level["chains"]:
        elements = chain["elements"]
        middle = len(elements) // 2
        for position in range(1, len(elements)):
            skipped, kept = elements[position - 1], elements[position]
            if skipped["kind"] != "flop" or kept["kind"] != "flop" or not kept["direct"]:
                continue
            score = (0 if skipped["direct"] else 1, abs(position - middle))
            if best is None or score < best[0]:
                best = (score, chain["number"], skipped, kept)
        if best:
            break
    if best is None:
        raise NetlistError("no chain has two scan flops in a row to spoil")
    _, number, skipped, kept = best

    modules = load(args.netlist)
    module = modules[trace["level"]]
    instance = module.instances[kept["index"]]
    skipped_instance = module.instances[skipped["index"]]
    if instance.name != kept["name"] or skipped_instance.name != skipped["name"]:
        raise NetlistError("%s does not match the trace" % args.netlist)
    bits, start, end = instance.pins["SCD"]
    source_bits, source_start, source_end = skipped_instance.pins["SCD"]
    with open(args.netlist) as handle:
        text = handle.read()
    spoiled = text[:start] + text[source_start:source_end].strip() + " " + text[end:]
    with open(args.out, "w") as handle:
        handle.write(spoiled)

    # The edit must show in the spoiled netlist
    check = load(args.out)[trace["level"]]
    moved = [item for item in check.instances if item.name == kept["name"]]
    if spoiled == text or len(moved) != 1 or moved[0].pins["SCD"][0] != source_bits \
            or source_bits == bits:
        raise NetlistError("the spoiled netlist %s does not show the edit" % args.out)
    print("spoiled chain %d: SCD of %s moved from %s to %s, so the chain skips %s"
          % (number, kept["name"].strip(), bits[0], source_bits[0], skipped["name"].strip()))
    with open(args.out + ".json", "w") as handle:
        json.dump({"chain": number, "flop": kept["name"], "skipped": skipped["name"]}, handle)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2", "libs.ref"))
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace the chains of a netlist")
    trace.add_argument("level", choices=["fce_chan", "fce_chip"])
    trace.add_argument("netlist")
    trace.add_argument("partition", nargs="?")
    trace.add_argument("--json", required=True)
    trace.add_argument("--stitch", help="scan_chains.txt of the stitcher, to compare")

    bench = commands.add_parser("bench", help="write the shift bench for a traced netlist")
    bench.add_argument("trace", help="trace file whose chain lengths the bench expects")
    bench.add_argument("netlist")
    bench.add_argument("partition", nargs="?")
    bench.add_argument("--out", required=True)
    bench.add_argument("--delay", default="0.1", help="flop and latch output delay, ns")
    bench.add_argument("--margin", type=int, default=100)
    bench.add_argument("--chains", type=lambda text: [int(item) for item in text.split(",")],
                       help="comma-separated chain numbers, all by default")
    bench.add_argument("--full", action="store_true",
                       help="simulate every instance, not only the shift cone")

    spoil = commands.add_parser("spoil", help="write a netlist whose chain skips one flop")
    spoil.add_argument("trace", help="trace file of the netlist")
    spoil.add_argument("netlist")
    spoil.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        return {"trace": command_trace, "bench": command_bench, "spoil": command_spoil}[args.command](args)
    except (NetlistError, OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
