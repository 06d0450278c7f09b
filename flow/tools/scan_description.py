#!/usr/bin/env python3
"""Scan chain description for the tester, from a final netlist and the stitcher's record."""
import argparse
import csv
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'tests' / 'scan'))
from scan_chain import (Library, NetlistError, Parser, Tracer, chain_ports, load, plain, scan_flop,  # noqa: E402
                        tied_spare)

SHIFT_PERIOD_NS = 40
# Clock ports that carry the shift clock at each level
SHIFT_CLOCKS = {'fce_chan': {'clk_core', 'clk_d4', 'rclk'}, 'fce_chip': {'clk_core'}}
PARTITION_CLOCKS = ['clk_core', 'clk_d4', 'rclk']


def lockup(cell):
    return re.match(r'sg13g2_dll', cell) is not None


def read_record(path):
    """Chains of the stitcher's scan_chains.txt, each as its flops and lockups in order"""
    if not os.path.isfile(path):
        raise NetlistError(f'missing stitch record {path}')
    chains = []
    elements = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f'{path}:{number}'
            if not fields:
                continue
            if fields[0] == 'flop' and len(fields) == 3:
                elements.append({'kind': 'flop', 'name': plain(fields[1]), 'group': fields[2], 'line': where})
            elif fields[0] == 'lockup' and len(fields) == 4:
                elements.append({'kind': 'lockup', 'name': plain(fields[1]), 'group': fields[2],
                                 'next': fields[3], 'line': where})
            elif fields[0] == 'chain' and len(fields) == 5 and fields[1].isdigit() and fields[4].isdigit():
                flops = [element for element in elements if element['kind'] == 'flop']
                if len(flops) != int(fields[4]):
                    raise NetlistError(f'{where}: chain {fields[1]} counts {fields[4]} flops, '
                                       f'the record lists {len(flops)}')
                chains.append({'number': int(fields[1]), 'in': fields[2], 'out': fields[3],
                               'elements': elements})
                elements = []
            else:
                raise NetlistError(f"{where}: cannot parse '{line.strip()}'")
    if elements:
        raise NetlistError(f'{path}: {len(elements)} entries after the last chain line')
    if not chains:
        raise NetlistError(f'{path} holds no chain')

    # A lockup sits exactly where the clock group changes
    for chain in chains:
        previous = None
        pending = None
        for element in chain['elements']:
            if element['kind'] == 'lockup':
                if previous is None or pending or element['group'] != previous['group']:
                    raise NetlistError(f"{element['line']}: lockup {element['name']} does not follow "
                                       f"a flop of group {element['group']}")
                pending = element
                continue
            if previous is not None:
                changed = element['group'] != previous['group']
                if changed and (pending is None or pending['next'] != element['group']):
                    raise NetlistError(f"{element['line']}: group changes from {previous['group']} to "
                                       f"{element['group']} without a lockup between them")
                if pending is not None and not changed:
                    raise NetlistError(f"{pending['line']}: lockup {pending['name']} inside group "
                                       f"{element['group']}")
            previous = element
            pending = None
        if pending is not None:
            raise NetlistError(f"{pending['line']}: chain {chain['number']} ends on lockup {pending['name']}")
    return chains


class Level:
    """One netlist level, with the backward walks along scan links and clocks"""

    def __init__(self, module, library, segments):
        self.module = module
        self.tracer = Tracer(module, library, segments)
        self.connect = self.tracer.connect
        self.instances = module.instances
        self.library = library
        self.segments = segments
        self.index = {plain(instance.name): number for number, instance in enumerate(self.instances)}

    def pin_net(self, instance, pin):
        net = self.connect.net(instance, pin)
        if net is None:
            raise NetlistError(f'{self.module.name}: {plain(instance.name)} has no single net on {pin}')
        return net

    def source(self, net):
        """The register, partition or port that drives a scan link, with the cells passed"""
        inversions = 0
        passed = []
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.connect.drivers.get(net, [])
            if len(drivers) != 1:
                return {'kind': 'error', 'text': f'net {net} has {len(drivers)} drivers'}
            kind, where, position = drivers[0]
            if kind == 'port':
                return {'kind': 'port', 'name': position, 'inversions': inversions, 'passed': passed}
            if kind == 'assign':
                net = self.module.assigns[where][1][position]
                continue
            instance = self.instances[kind]
            cell = instance.cell
            pin = where
            pins = self.library.pins(cell)
            name = plain(instance.name)
            if pin in ('Q', 'Q_N') and (scan_flop(pins) or lockup(cell)):
                return {'kind': 'register', 'name': name, 'pin': pin,
                        'inversions': inversions + (pin == 'Q_N'), 'passed': passed}
            if cell in self.segments and pin == 'scan_out':
                return {'kind': 'partition', 'name': name, 'pin': pin, 'inversions': inversions,
                        'passed': passed}
            gate = re.match(r'sg13g2_(n?)and([234])_', cell)
            if re.match(r'sg13g2_(buf|dlygate)', cell) and pin == 'X':
                net = self.pin_net(instance, 'A')
            elif cell.startswith('sg13g2_inv_') and pin == 'Y':
                net = self.pin_net(instance, 'A')
                inversions += 1
            elif gate and pin in ('X', 'Y'):
                # The other inputs must be test_mode or tied high
                data = [other for other in 'ABCD'[:int(gate.group(2))]
                        if self.connect.net(instance, other) not in self.tracer.test_mode
                        and self.connect.net(instance, other) != "1'b1"]
                if len(data) != 1:
                    return {'kind': 'error', 'text': f'{name} ({cell}) is not gated by test_mode alone'}
                net = self.pin_net(instance, data[0])
                inversions += bool(gate.group(1))
            elif cell == 'sg13g2_IOPadIn' and pin == 'p2c':
                net = self.pin_net(instance, 'pad')
            elif cell.startswith('sg13g2_IOPadOut') and pin == 'pad':
                net = self.pin_net(instance, 'c2p')
            else:
                return {'kind': 'error', 'text': f'stops at {name} ({cell}) pin {pin}'}
            passed.append({'name': name, 'cell': cell})
        return {'kind': 'error', 'text': f'loops at net {net}'}

    def clock(self, net):
        """The port at the root of a clock net with test_mode high, and the bypass mux passed"""
        inversions = 0
        mux = None
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.connect.drivers.get(net, [])
            if len(drivers) != 1:
                return None, mux, inversions, f'net {net} has {len(drivers)} drivers'
            kind, where, position = drivers[0]
            if kind == 'port':
                return where, mux, inversions, None
            if kind == 'assign':
                net = self.module.assigns[where][1][position]
                continue
            instance = self.instances[kind]
            cell = instance.cell
            if re.match(r'sg13g2_(buf|dlygate)', cell):
                net = self.connect.net(instance, 'A')
            elif cell.startswith('sg13g2_inv_'):
                net = self.connect.net(instance, 'A')
                inversions += 1
            elif re.match(r'sg13g2_s?lgcp', cell):
                net = self.connect.net(instance, 'CLK')
            elif cell.startswith('sg13g2_mux2_') and self.connect.net(instance, 'S') in self.tracer.test_mode:
                mux = plain(instance.name)
                net = self.connect.net(instance, 'A1')
            elif cell == 'sg13g2_IOPadIn':
                net = self.connect.net(instance, 'pad')
            else:
                return None, mux, inversions, f'stops at {plain(instance.name)} ({cell})'
        return None, mux, inversions, f'loops at net {net}'

    def bypass_muxes(self):
        muxes = []
        for instance in self.instances:
            if instance.cell.startswith('sg13g2_mux2_') and \
                    self.connect.net(instance, 'S') in self.tracer.test_mode:
                nets = {pin: plain(self.connect.net(instance, pin) or 'none') for pin in ('A0', 'A1', 'X')}
                muxes.append(dict(nets, name=plain(instance.name), cell=instance.cell))
        return muxes


def check_recorded(level, chain, report):
    """Each recorded register against the netlist, link by link from scan_in to scan_out"""
    failures = 0
    module = level.module.name
    rows = []
    expected = {'kind': 'port', 'name': chain['in']}
    polarity = 0
    bit = 0
    for element in chain['elements']:
        label = f"{module} chain at {chain['in']}"
        number = level.index.get(element['name'])
        if number is None:
            report(f"FAIL register {label}: {element['name']} of the record is not in the netlist")
            return failures + 1, rows, polarity
        instance = level.instances[number]
        pins = level.library.pins(instance.cell)
        if element['kind'] == 'flop' and not scan_flop(pins):
            report(f"FAIL register {label}: {element['name']} is a {instance.cell}, not a scan flop")
            failures += 1
        if element['kind'] == 'lockup' and not lockup(instance.cell):
            report(f"FAIL register {label}: lockup {element['name']} is a {instance.cell}, not a latch")
            failures += 1
        pin = 'SCD' if element['kind'] == 'flop' else 'D'
        found = level.source(level.pin_net(instance, pin))
        if found['kind'] != expected['kind'] or found['name'] != expected['name'] \
                or found.get('pin', 'Q') not in ('Q', 'Q_N'):
            got = found['text'] if found['kind'] == 'error' else f"{found['kind']} {found['name']}"
            report(f"FAIL link {label}: {pin} of {element['name']} comes from {got}, "
                   f"the record has {expected['kind']} {expected['name']}")
            failures += 1
        else:
            polarity = (polarity + found['inversions']) % 2
        if element['kind'] == 'flop':
            bit += 1
        rows.append({'bit': bit if element['kind'] == 'flop' else '', 'kind': element['kind'],
                     'instance': element['name'], 'cell': instance.cell, 'group': element['group'],
                     'polarity': polarity})
        expected = {'kind': 'register', 'name': element['name']}

    found = level.source(chain['out'])
    if found['kind'] != expected['kind'] or found['name'] != expected['name']:
        got = found['text'] if found['kind'] == 'error' else f"{found['kind']} {found['name']}"
        report(f"FAIL link {module} chain at {chain['in']}: {chain['out']} comes from {got}, "
               f"the record has {expected['kind']} {expected['name']}")
        failures += 1
        return failures, rows, polarity
    return failures, rows, (polarity + found['inversions']) % 2


def check_clocks(level, names, report):
    """Shift clock root of every register on a chain"""
    failures = 0
    roots = {}
    muxes = {}
    for name in sorted(names):
        instance = level.instances[level.index[name]]
        pins = ['GATE_N'] if lockup(instance.cell) else ['CLK']
        if instance.cell in level.segments:
            pins = PARTITION_CLOCKS
        for pin in pins:
            root, mux, inversions, problem = level.clock(level.connect.net(instance, pin))
            if problem or root not in SHIFT_CLOCKS[level.module.name]:
                report(f"FAIL clock {level.module.name}: {name} pin {pin} "
                       f"{problem or 'takes ' + str(root) + ' in shift'}")
                failures += 1
                continue
            if inversions % 2 and pin == 'CLK':
                report(f'FAIL clock {level.module.name}: {name} takes an inverted clock from {root}')
                failures += 1
            key = f'{name}/{pin}' if instance.cell in level.segments else name
            roots[root] = roots.get(root, 0) + 1
            if mux:
                muxes.setdefault(mux, []).append(key)
    return failures, roots, muxes


def unchained(level, names, report):
    """Scan flops and partitions of the level on no described chain

    Spare flops stay off the chains, as the scan shift trace counts them:
    by their name and with data, scan data and scan enable on tie cells.
    """
    left = []
    spares = 0
    for instance in level.instances:
        pins = level.library.pins(instance.cell)
        if (scan_flop(pins) or instance.cell in level.segments) and plain(instance.name) not in names:
            if scan_flop(pins) and tied_spare(level.tracer, instance):
                spares += 1
                continue
            left.append(plain(instance.name))
    report(f"coverage {level.module.name}: {spares} spare flops with tied inputs, off the chains")
    if left:
        report(f"FAIL coverage {level.module.name}: {len(left)} scan flops or partitions on no chain "
               f"({', '.join(left[:4])}{' ...' if len(left) > 4 else ''})")
    return len(left)


def describe_partition(netlist, record, library, report):
    modules = load(netlist)
    if 'fce_chan' not in modules:
        raise NetlistError(f'{netlist} holds no module fce_chan')
    module = modules['fce_chan']
    chains = read_record(record)
    level = Level(module, library, {})
    failures = 0
    ports = chain_ports(module)
    if sorted((chain['in'], chain['out']) for chain in chains) != sorted(ports):
        report(f"FAIL ports fce_chan: the record's chains run "
               f"{', '.join(chain['in'] + ' to ' + chain['out'] for chain in chains)}, "
               f"the netlist has {', '.join(in_port + ' and ' + out_port for in_port, out_port in ports)}")
        failures += 1
    names = set()
    for chain in chains:
        count, rows, polarity = check_recorded(level, chain, report)
        failures += count
        chain['rows'] = rows
        chain['polarity'] = polarity
        names.update(row['instance'] for row in rows)
    failures += unchained(level, names, report)
    count, roots, _ = check_clocks(level, [name for name in names if name in level.index], report)
    failures += count
    test_mode_loads = len([item for net in level.tracer.test_mode for item in level.connect.loads.get(net, [])
                           if item[0] != 'port'])
    resets = [port for port in module.ports if port.endswith('rst_n') and module.direction[port] == 'input']
    return {'level': 'fce_chan', 'netlist': netlist, 'record': record, 'chains': chains, 'roots': roots,
            'resets': resets, 'test_mode_loads': test_mode_loads, 'module': module, 'failures': failures}


def describe_chip(netlist, record, partition, library, report):
    modules = load(netlist)
    if 'fce_chip' not in modules:
        raise NetlistError(f'{netlist} holds no module fce_chip')
    module = modules['fce_chip']
    chains = read_record(record)
    library.add_module(partition['module'])
    level = Level(module, library, {'fce_chan': {'in': 'scan_in', 'out': 'scan_out'}})
    failures = 0
    ports = dict(chain_ports(module))
    inputs = {output: pin for pin, output in ports.items()}

    # Top chains of the record, numbered by their pads as the partition chains are
    names = set()
    for chain in chains:
        chain['record_number'] = chain['number']
        chain['number'] = int(re.sub(r'\D', '', chain['in']) or 0)
        if ports.get(chain['in']) != chain['out']:
            report(f"FAIL ports fce_chip: the record's chain {chain['number']} runs {chain['in']} to "
                   f"{chain['out']}, which the netlist does not pair")
            failures += 1
        count, rows, polarity = check_recorded(level, chain, report)
        failures += count
        chain.update({'rows': rows, 'polarity': polarity, 'kind': 'top'})
        names.update(row['instance'] for row in rows)

    # Partition chains through the pads
    recorded = {chain['out'] for chain in chains}
    partition_chain = partition['chains'][0]
    for output in sorted(inputs, key=lambda pin: int(re.sub(r'\D', '', pin) or 0)):
        if output in recorded:
            continue
        pin = inputs[output]
        tail = level.source(output)
        if tail['kind'] != 'partition':
            got = tail['text'] if tail['kind'] == 'error' else f"{tail['kind']} {tail['name']}"
            report(f'FAIL link fce_chip: {output} is on no recorded chain and comes from {got}')
            failures += 1
            continue
        instance = level.instances[level.index[tail['name']]]
        head = level.source(level.pin_net(instance, 'scan_in'))
        if head['kind'] != 'port' or head['name'] != pin:
            got = head['text'] if head['kind'] == 'error' else f"{head['kind']} {head['name']}"
            report(f"FAIL link fce_chip: {tail['name']}/scan_in comes from {got}, not from {pin}, "
                   f"while its scan_out reaches {output}")
            failures += 1
            continue
        polarity = head['inversions'] % 2
        rows = []
        for row in partition_chain['rows']:
            rows.append(dict(row, instance=f"{tail['name']}/{row['instance']}",
                             polarity=(row['polarity'] + polarity) % 2))
        chains.append({'number': int(re.sub(r'\D', '', pin) or 0), 'in': pin, 'out': output, 'rows': rows,
                       'kind': 'partition', 'partition': tail['name'],
                       'polarity': (polarity + partition_chain['polarity'] + tail['inversions']) % 2,
                       'in_cells': head['passed'], 'out_cells': tail['passed']})
        names.add(tail['name'])
    chains.sort(key=lambda chain: int(re.sub(r'\D', '', chain['in']) or 0))
    described = {chain['in'] for chain in chains}
    for pin in ports:
        if pin not in described:
            report(f'FAIL ports fce_chip: no chain starts at {pin}')
            failures += 1

    # The pads on each chain's ends
    pads = {}
    for instance in module.instances:
        if instance.cell.startswith('sg13g2_IOPad'):
            net = level.connect.net(instance, 'pad')
            pads[net] = plain(instance.name)
    for chain in chains:
        chain['pads'] = (pads.get(chain['in'], '?'), pads.get(chain['out'], '?'))

    failures += unchained(level, names, report)
    count, roots, muxes = check_clocks(level, [name for name in names if name in level.index], report)
    failures += count
    return {'level': 'fce_chip', 'netlist': netlist, 'record': record, 'chains': chains, 'roots': roots,
            'muxes': level.bypass_muxes(), 'mux_loads': muxes, 'failures': failures}


# Output files
def write_csv(path, chains):
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['chain', 'scan_in', 'scan_out', 'bit', 'kind', 'instance', 'cell', 'stitch_group',
                         'polarity'])
        for chain in chains:
            for row in chain['rows']:
                writer.writerow([chain['number'], chain['in'], chain['out'], row['bit'], row['kind'],
                                 row['instance'], row['cell'], row['group'], row['polarity']])


def groups_text(rows):
    spans = []
    for row in rows:
        if row['kind'] != 'flop':
            continue
        if spans and spans[-1][0] == row['group']:
            spans[-1][2] = row['bit']
        else:
            spans.append([row['group'], row['bit'], row['bit']])
    return ', '.join(f'{group} bits {first} to {last}' for group, first, last in spans)


def lockup_lines(rows, prefix='  lockup      '):
    lines = []
    for position, row in enumerate(rows):
        if row['kind'] != 'lockup':
            continue
        before = rows[position - 1]
        after = rows[position + 1]
        lines.append(f"{prefix}{row['instance']} ({row['cell']}) between bit {before['bit']} "
                     f"({before['instance']}) and bit {after['bit']} ({after['instance']}), "
                     f"GATE_N on the clock of group {before['group']}")
    return lines


def cell_list(cells):
    """Cells in signal order, a run of one cell type as a count"""
    runs = []
    for cell in cells:
        if runs and runs[-1][0] == cell['cell']:
            runs[-1][1] += 1
        else:
            runs.append([cell['cell'], 1])
    return ', '.join(name if count == 1 else f'{count} x {name}' for name, count in runs) or 'none'


def chain_lines(chain):
    flops = [row for row in chain['rows'] if row['kind'] == 'flop']
    inverted = sum(row['polarity'] for row in flops)
    lines = [f"  length      {len(flops)} registers",
             f"  lockups     {len(chain['rows']) - len(flops)}",
             f"  first       bit 1, {flops[0]['instance']}",
             f"  last        bit {len(flops)}, {flops[-1]['instance']}",
             f"  groups      {groups_text(chain['rows'])}",
             f"  scan_out    repeats scan_in {len(flops)} cycles later, "
             f"{'inverted' if chain['polarity'] else 'not inverted'}",
             f"  inverse     {inverted} of the registers hold the inverse of the bit shifted in"]
    lines += lockup_lines(chain['rows'])
    return lines


BIT_RULE = [
    'Bit 1 is the register that scan_in feeds, and the last bit drives scan_out. After a',
    'load of N cycles (N the chain length), bit k holds the value applied at scan_in in',
    'cycle N - k + 1. A polarity of 1 in the CSV file marks a register that holds the',
    'inverse of that value. Lockup latches are transparent in shift and take no cycle.',
]


def write_partition(out, result):
    chains = result['chains']
    write_csv(out / 'fce_chan_scan.csv', chains)
    roots = ', '.join(f'{root} ({count})' for root, count in sorted(result['roots'].items()))
    lines = ['fce_chan scan chains', '',
             f"netlist     {os.path.abspath(result['netlist'])}",
             f"record      {os.path.abspath(result['record'])}",
             f'clock roots {roots} (registers and lockup latches by the port at their clock root)', '',
             'Shift settings',
             '  scan_en     1',
             f'  clocks      one {SHIFT_PERIOD_NS} ns clock ({1000 // SHIFT_PERIOD_NS} MHz) on clk_core, '
             'clk_d4 and rclk, rising edges together',
             f"  resets      {' '.join(result['resets'])} high (inactive)",
             f"  test_mode   {result['test_mode_loads']} loads inside the partition", '']
    lines += BIT_RULE + ['']
    for chain in chains:
        lines.append(f"Chain {chain['number']}: port {chain['in']} to port {chain['out']}")
        lines += chain_lines(chain) + ['']
    (out / 'fce_chan_scan.txt').write_text('\n'.join(lines))


def write_chip(out, result, partition):
    chains = result['chains']
    write_csv(out / 'fce_chip_scan.csv', chains)
    roots = ', '.join(f'{root} ({count})' for root, count in sorted(result['roots'].items()))
    lines = ['fce_chip scan chains', '',
             f"netlist     {os.path.abspath(result['netlist'])}",
             f"record      {os.path.abspath(result['record'])}",
             f"partition   {os.path.abspath(partition['netlist'])}",
             f"            {os.path.abspath(partition['record'])}",
             f'clock roots {roots} (top registers and partition clock pins, with test_mode high)', '',
             'Shift settings',
             '  test_mode   1, static for the whole session',
             '  scan_en     1 while shifting',
             f'  clk_core    {1000 // SHIFT_PERIOD_NS} MHz ({SHIFT_PERIOD_NS} ns) on the clk_core pad',
             '  rclk        not used, held low (the ring clock takes clk_core through its bypass mux)',
             "  resets      rst_n high, since it still clears the reset synchronizers' flops on the top's "
             'chains; ring_rst_n has no effect; test_mode holds the synchronized resets inactive',
             '  forwarded   fmt_clk_w, fmt_clk_e and spill_clk (inverted) carry clk_core',
             '  scan_out    every scan_out pad is held low while test_mode is low', '',
             'Bypass muxes, select on test_mode (A1 in shift)']
    table = [('instance', 'A1 (clk_core)', 'A0 (func)', 'X, the net that takes clk_core', 'loads in shift')]
    for mux in result['muxes']:
        table.append((mux['name'], mux['A1'], mux['A0'], mux['X'], str(len(result['mux_loads'].get(mux['name'], [])))))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        lines.append('  ' + '  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += ['', '  Loads are top registers, lockup latches and partition clock pins behind each mux.', '']

    summary = [('chain', 'scan_in pad', 'partition ports', 'scan_out pad', 'length', 'lockups', 'scan_out')]
    for chain in chains:
        flops = len([row for row in chain['rows'] if row['kind'] == 'flop'])
        ports = f"{chain['partition']} scan_in, scan_out" if chain['kind'] == 'partition' else 'none (top)'
        summary.append((str(chain['number']), chain['in'], ports, chain['out'], str(flops),
                        str(len(chain['rows']) - flops), 'inverted' if chain['polarity'] else 'plain'))
    widths = [max(len(row[column]) for row in summary) for column in range(len(summary[0]))]
    lines.append('Chains')
    for row in summary:
        lines.append('  ' + '  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [''] + BIT_RULE + ['']

    for chain in chains:
        lines.append(f"Chain {chain['number']}: pad {chain['in']} to pad {chain['out']}")
        lines.append(f"  pads        {chain['pads'][0]}, {chain['pads'][1]}")
        if chain['kind'] == 'top':
            lines.append(f"  stitched    chain {chain['record_number']} of the top's record")
        if chain['kind'] == 'partition':
            lines.append(f"  partition   {chain['partition']}, ports scan_in and scan_out, "
                         f"its chain as fce_chan's chain {partition['chains'][0]['number']}")
            for label, cells in (('pad to port', chain['in_cells']), ('port to pad', chain['out_cells'])):
                lines.append(f"  {label:11s} {cell_list(reversed(cells))}")
        lines += chain_lines(chain) + ['']
    (out / 'fce_chip_scan.txt').write_text('\n'.join(lines))


# Negative case
def spoil(args):
    """Copy of a netlist whose middle link skips one recorded flop"""
    chains = read_record(args.record)
    elements = chains[0]['elements']
    middle = len(elements) // 2
    pairs = [position for position in range(1, len(elements))
             if elements[position - 1]['kind'] == 'flop' and elements[position]['kind'] == 'flop']
    if not pairs:
        raise NetlistError(f'{args.record}: no two flops in a row to spoil')
    position = min(pairs, key=lambda item: abs(item - middle))
    skipped, kept = elements[position - 1], elements[position]
    if not os.path.isfile(args.netlist):
        raise NetlistError(f'missing netlist {args.netlist}')
    parser = Parser(args.netlist)
    module = parser.modules()[args.level]
    instances = {plain(instance.name): instance for instance in module.instances}
    if kept['name'] not in instances or skipped['name'] not in instances:
        raise NetlistError(f"{args.netlist} has no {kept['name']} or {skipped['name']}")
    _, start, end = instances[kept['name']].pins['SCD']
    _, source_start, source_end = instances[skipped['name']].pins['SCD']
    text = parser.text
    spoiled = text[:start] + text[source_start:source_end].strip() + ' ' + text[end:]
    if spoiled == text:
        raise NetlistError('the spoiled netlist equals the original')
    Path(args.out).write_text(spoiled)
    print(f"spoiled {args.out}: SCD of {kept['name']} moved to the net before {skipped['name']}")
    return 0


def describe(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for suffix in ('txt', 'csv'):
        (out / f'{args.level}_scan.{suffix}').unlink(missing_ok=True)
    # At most ten lines of each kind of failure
    shown = {}

    def report(line):
        kind = ' '.join(line.split()[:3])
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 10:
            print(line)

    library = Library(args.kit)
    partition = describe_partition(args.partition_netlist, args.partition_record, library, report)
    result = partition
    if args.level == 'fce_chip':
        result = describe_chip(args.netlist, args.record, partition, library, report)
    for kind, count in shown.items():
        if count > 10:
            print(f'{kind}: {count - 10} more not shown')
    failures = partition['failures'] + (result['failures'] if result is not partition else 0)
    if failures:
        print(f"FAIL scan description {args.level}: {failures} failure{'s' if failures > 1 else ''}, "
              f"nothing written")
        return 1
    if args.level == 'fce_chip':
        write_chip(out, result, partition)
    else:
        write_partition(out, partition)
    for chain in result['chains']:
        flops = len([row for row in chain['rows'] if row['kind'] == 'flop'])
        latches = len(chain['rows']) - flops
        print(f"PASS chain {args.level} {chain['number']}: {chain['in']} to {chain['out']}, {flops} registers "
              f"and {latches} lockup latch{'es' if latches != 1 else ''}, every link found in the netlist")
    print(f"PASS scan description {args.level}: {len(result['chains'])} chains in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--kit', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2',
                                                      'libs.ref'))
    commands = parser.add_subparsers(dest='command', required=True)

    chan = commands.add_parser('fce_chan', help='describe the partition chain')
    chan.add_argument('partition_netlist')
    chan.add_argument('partition_record')
    chan.add_argument('--out', required=True)

    chip = commands.add_parser('fce_chip', help='describe the chip chains, the partition first')
    chip.add_argument('netlist')
    chip.add_argument('record')
    chip.add_argument('partition_netlist')
    chip.add_argument('partition_record')
    chip.add_argument('--out', required=True)

    broken = commands.add_parser('spoil', help='write a netlist copy with one link broken')
    broken.add_argument('level', choices=['fce_chan', 'fce_chip'])
    broken.add_argument('netlist')
    broken.add_argument('record')
    broken.add_argument('--out', required=True)

    args = parser.parse_args()
    try:
        if args.command == 'spoil':
            return spoil(args)
        args.level = args.command
        return describe(args)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f'FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
