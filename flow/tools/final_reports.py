#!/usr/bin/env python3
"""Final timing reports of fce_chan and fce_chip and the flat clock tables, for hand-off."""
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

from tables import INSTANCES, limit_verdict, number, read_table

ROOT = Path(__file__).resolve().parents[2]
TOOLS = ROOT / 'flow' / 'tools'
COLUMNS = ['level', 'mode', 'corner', 'section', 'item', 'check', 'worst_ns', 'limit_ns', 'endpoints',
           'verdict', 'detail']

# Port groups of each level, as the constraints budget them
PORTS = {
    'fce_chan': [
        ('fail', 'fail_data* fail_frame'),
        ('ring_in', 'ring_en ring_upd ring_in'),
        ('ring_out', 'ring_out'),
        ('scan_in', 'scan_in'),
        ('scan_out', 'scan_out'),
    ],
    'fce_chip': [
        ('fail_west', 'fail0_data* fail0_frame fail1_data* fail1_frame'),
        ('fail_east', 'fail2_data* fail2_frame fail3_data* fail3_frame'),
        ('spill', 'spill_data* spill_valid'),
        ('ring_in', 'ring_en ring_upd ring_in'),
        ('ring_out', 'ring_out'),
        ('scan_in', 'scan_in*'),
        ('scan_out', 'scan_out*'),
    ],
}
CHECKS = ['setup', 'hold', 'recovery', 'removal']


def row(level, mode, corner, section, item, check, verdict, detail, worst='-', limit='-', endpoints='-'):
    return dict(zip(COLUMNS, [level, mode, corner, section, item, check, worst, limit, str(endpoints), verdict,
                              detail]))


def write_table(path, rows):
    with open(path, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, COLUMNS, delimiter='\t', lineterminator='\n')
        writer.writeheader()
        writer.writerows(rows)


def missing_inputs(paths):
    return [path for path in paths if not Path(path).is_file()]


# ---------------------------------------------------------------------------
# Sessions of one level
# ---------------------------------------------------------------------------

def run_level_session(level, mode, corner, settings, folder, timeout):
    """One openroad session; returns its figure rows and the failures found in its result."""
    folder.mkdir(parents=True, exist_ok=True)
    for name in ('figures.tsv', 'paths_setup.rpt', 'paths_hold.rpt', 'ports.rpt', 'session.log'):
        (folder / name).unlink(missing_ok=True)
    env = dict(os.environ)
    env.setdefault('PDK_ROOT', '/opt/pdk')
    env.update(settings)
    env.update({'REPORT_LEVEL': level, 'REPORT_MODE': mode, 'REPORT_CORNER': corner,
                'REPORT_DIR': str(folder),
                'REPORT_PORTS': ' '.join(f'{name} {{{patterns}}}' for name, patterns in PORTS[level])})
    log = folder / 'session.log'
    command = ['openroad', '-no_init', '-no_splash', '-threads', '1', '-exit', str(TOOLS / 'final_reports.tcl')]
    fails = []
    try:
        with open(log, 'w') as handle:
            code = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except FileNotFoundError:
        return [], ['openroad is not installed']
    except subprocess.TimeoutExpired:
        return [], [f'openroad ran past {timeout} s']
    text = log.read_text(errors='replace')
    named = [line[5:] for line in text.splitlines() if re.match(r'FAIL \S+: ', line)]
    errors = [line for line in text.splitlines() if re.match(r'(Error|\[ERROR)', line)]
    if 'final reports done' not in text:
        fails.append(f'openroad exited {code} before its report'
                     + (f': {named[0]}' if named else f' ({errors[-1]})' if errors else ''))
        return [], fails
    fails += named
    fails += [f'tool error: {line}' for line in errors]
    if code != 0 and not fails:
        fails.append(f'openroad exited {code} with no failure named')
    rows, table_fails = check_figures(level, mode, corner, folder)
    return rows, fails + table_fails


def check_figures(level, mode, corner, folder):
    """Every line must parse, agree with its verdict, and every figure of the level must be there."""
    path = folder / 'figures.tsv'
    if not path.is_file():
        return [], [f'{path.name} was not written']
    lines = path.read_text().splitlines()
    header = 'level mode corner section item check worst_ns endpoints verdict detail'.split()
    if not lines or lines[0].split('\t') != header:
        return [], [f'{path.name} has no header']
    rows = []
    fails = []
    for text in lines[1:]:
        fields = text.split('\t')
        if len(fields) != len(header):
            fails.append(f'unparsed line in {path.name}: {text[:100]}')
            continue
        entry = dict(zip(header, fields))
        worst = number(entry['worst_ns'])
        count = entry['endpoints']
        if (entry['level'], entry['mode'], entry['corner']) != (level, mode, corner) \
                or not count.isdigit():
            fails.append(f'unparsed line in {path.name}: {text[:100]}')
            continue
        if entry['section'] == 'parasitics':
            expected = 'PASS' if int(count) == 0 else 'FAIL'
        elif worst is None:
            held = entry['section'] == 'ports' or entry['check'] in ('recovery', 'removal')
            expected = 'INFO' if entry['verdict'] == 'INFO' and held else 'FAIL'
        else:
            expected = 'FAIL' if worst < 0 else 'PASS'
        if entry['verdict'] != expected or (entry['worst_ns'] != '-' and worst is None):
            fails.append(f'unparsed line in {path.name}: {text[:100]}')
            continue
        rows.append(row(level, mode, corner, entry['section'], entry['item'], entry['check'], entry['verdict'],
                        entry['detail'], worst=entry['worst_ns'], endpoints=count))

    # Sections
    found = {(entry['section'], entry['item'], entry['check']) for entry in rows}
    wanted = [('parasitics', 'drivers', 'annotation')]
    wanted += [('slack', 'all', check) for check in CHECKS]
    wanted += [('ports', name, check) for name, _ in PORTS[level] for check in ('setup', 'hold')]
    for key in wanted:
        if key not in found:
            fails.append(f'no {" ".join(key)} figure')
    for name in ('paths_setup.rpt', 'paths_hold.rpt', 'ports.rpt'):
        report = folder / name
        if not report.is_file() or 'Startpoint:' not in report.read_text(errors='replace'):
            fails.append(f'{name} holds no path')
    return rows, fails


def level_reports(args):
    out = args.out / args.level
    out.mkdir(parents=True, exist_ok=True)
    (out / 'part.tsv').unlink(missing_ok=True)
    sdcs = {mode: Path(str(args.sdc).format(mode=mode)) for mode in args.modes}
    views = {corner: args.views / f'fce_chan_{corner}.lib' for corner in args.corners} if args.views else {}
    rows = []
    missing = missing_inputs([args.odb, args.spef] + list(sdcs.values()) + list(views.values()))
    if args.level == 'fce_chip' and not args.views:
        missing.append('--views (the partition timing views)')
    if missing:
        for path in missing:
            print(f'FAIL {args.level}: missing {path}')
            rows.append(row(args.level, '-', '-', 'session', 'inputs', 'present', 'FAIL', f'missing {path}'))
        write_table(out / 'part.tsv', rows)
        return 1

    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            settings = {'REPORT_ODB': str(args.odb), 'REPORT_SPEF': str(args.spef), 'REPORT_SDC': str(sdcs[mode])}
            if corner in views:
                settings['REPORT_EXTRA_LIBS'] = str(views[corner])
            sessions.append((args.level, mode, corner, settings, out / f'{mode}_{corner}', args.timeout))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_level_session(*session), sessions))

    failed = 0
    for (level, mode, corner, _, folder, _), (figures, fails) in zip(sessions, results):
        rows += figures
        for line in fails:
            print(f'FAIL {level} {mode} {corner}: {line}')
            rows.append(row(level, mode, corner, 'session', 'report', 'complete', 'FAIL', line))
        if fails:
            failed += 1
        else:
            rows.append(row(level, mode, corner, 'session', 'report', 'complete', 'PASS', str(folder)))
    write_table(out / 'part.tsv', rows)
    show(rows)
    print(f'{args.level}: {len(sessions) - failed} sessions complete, {failed} failed; reports in {out}')
    return 1 if failed or any(entry['verdict'] == 'FAIL' for entry in rows) else 0


# ---------------------------------------------------------------------------
# Flat clock tables
# ---------------------------------------------------------------------------

# Lines that flat_run.py prints: a timing row, a clock line or failure, and its closing lines
FLAT_LINES = [
    r'(PASS|FAIL) +(func|shift) +(slow|fast) +(setup|hold) +\S+ +worst +\S+ ns +violating +\d+ +paths \d+',
    r'(PASS|FAIL|INFO) (func|shift) +(slow|fast) .*',
    r'no parasitics read',
    r'(flat_timing|clock_instances): tables in .*',
    r'\d+ passed, \d+ failed',
]


def clocks(args):
    """flat_run.py all, checked line by line, with its clock and timing tables as figure rows."""
    out = args.out / 'flat'
    out.mkdir(parents=True, exist_ok=True)
    part = out / 'part.tsv'
    part.unlink(missing_ok=True)
    for name in ('clock_instances.tsv', 'flat_timing.tsv', 'flat_timing_paths.tsv'):
        (out / name).unlink(missing_ok=True)
    rows = []
    inputs = [args.chip_netlist, args.chan_netlist, args.chip_spef, args.chan_spef]
    missing = missing_inputs(inputs)
    if missing:
        for path in missing:
            print(f'FAIL flat: missing {path}')
            rows.append(row('flat', '-', '-', 'session', 'inputs', 'present', 'FAIL', f'missing {path}'))
        write_table(part, rows)
        return 1

    modes, corners = ['func', 'shift'], ['slow', 'fast']
    command = [sys.executable, str(TOOLS / 'flat_run.py'), 'all', '--out', str(out), '--jobs', str(args.jobs),
               '--timeout', str(args.timeout), '--chip-netlist', str(args.chip_netlist),
               '--chan-netlist', str(args.chan_netlist), '--chip-spef', str(args.chip_spef),
               '--chan-spef', str(args.chan_spef)]
    # Eight sessions, each within flat_run.py's own time-out
    limit = args.timeout * (8 // args.jobs + 1) + 300
    fails = []
    log = out / 'flat_run.log'
    try:
        with open(log, 'w') as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        code = None
        fails.append(f'flat_run.py ran past {limit} s')
    text = log.read_text(errors='replace')

    # Every line of the tool, and the failures that are not figures
    if code is not None:
        for line in text.splitlines():
            if not any(re.fullmatch(pattern, line) for pattern in FLAT_LINES):
                fails.append(f'unparsed line of flat_run.py: {line[:120]}')
            elif re.fullmatch(FLAT_LINES[0], line):
                continue
            elif line.startswith('FAIL ') and not re.match(
                    r'FAIL (func|shift) +(slow|fast) (u_chan\d|top|generator|all) ', line):
                fails.append(line[5:])
        if not re.search(r'^\d+ passed, \d+ failed$', text, re.M):
            fails.append(f'flat_run.py exited {code} without its count')
        elif code not in (0, 1):
            fails.append(f'flat_run.py exited {code}')

    # Sessions
    for kind, marker in (('timing', 'flat timing done'), ('clocks', 'clock instances done')):
        for mode in modes:
            for corner in corners:
                session = out / kind / f'{mode}_{corner}' / 'sta.log'
                if not session.is_file() or marker not in session.read_text(errors='replace'):
                    fails.append(f'{kind} {mode} {corner}: no complete session in {session}')

    # Clock figures per partition instance
    table = out / 'clock_instances.tsv'
    clock_rows = read_table(table) if table.is_file() else []
    if not clock_rows:
        fails.append(f'{table.name} was not written')
    for entry in clock_rows:
        value = number(entry['value_ns'])
        expected = limit_verdict(value, entry['limit_ns'])
        if value is None or entry['verdict'] != expected:
            fails.append(f'unparsed row of {table.name}: {"/".join(entry.values())[:120]}')
            continue
        rows.append(row('flat', entry['mode'], entry['corner'], 'clock', entry['instance'],
                        f"{entry['figure']} {entry['clock']}", entry['verdict'], entry['detail'],
                        worst=entry['value_ns'], limit=entry['limit_ns']))
    found = {(entry['mode'], entry['corner'], entry['instance'], entry['figure'], entry['clock'])
             for entry in clock_rows}
    for mode in modes:
        for corner in corners:
            for instance in INSTANCES:
                for figure in ('insertion_max', 'insertion_min', 'skew'):
                    if (mode, corner, instance, figure, 'clk_core') not in found:
                        fails.append(f'no {figure} of clk_core for {instance} in {mode} {corner}')
                if mode == 'func' and not any(key[:3] == (mode, corner, instance) and key[3] == 'crossing'
                                              for key in found):
                    fails.append(f'no crossing skew for {instance} in {mode} {corner}')

    # Flat setup and hold by scope
    table = out / 'flat_timing.tsv'
    timing_rows = read_table(table) if table.is_file() else []
    if not timing_rows:
        fails.append(f'{table.name} was not written')
    for entry in timing_rows:
        worst = number(entry['worst_ns'])
        violating = number(entry['violating'])
        # A miss under half a picosecond prints as -0.000 with its count
        failing = worst is not None and (worst < 0 or (violating or 0) > 0)
        if worst is None or violating is None or entry['verdict'] != ('FAIL' if failing else 'PASS'):
            fails.append(f'unparsed row of {table.name}: {"/".join(entry.values())[:120]}')
            continue
        rows.append(row('flat', entry['mode'], entry['corner'], 'flat', entry['scope'], entry['check'],
                        entry['verdict'], f"{entry['paths']} endpoints timed", worst=entry['worst_ns'],
                        endpoints=entry['violating']))

    for line in fails:
        print(f'FAIL flat: {line}')
        rows.append(row('flat', '-', '-', 'session', 'flat_run', 'complete', 'FAIL', line))
    if not fails:
        rows.append(row('flat', '-', '-', 'session', 'flat_run', 'complete', 'PASS', str(out)))
    write_table(part, rows)
    show(rows)
    print(f'flat: {"complete" if not fails else f"{len(fails)} failures"}; tables in {out}')
    return 1 if fails or any(entry['verdict'] == 'FAIL' for entry in rows) else 0


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

def show(rows):
    """Failures, and the worst slack of each check and port group."""
    for entry in rows:
        wanted = entry['section'] == 'ports' or (entry['section'] == 'slack' and entry['item'] == 'all')
        if entry['verdict'] != 'FAIL' and not wanted:
            continue
        print(f"{entry['verdict']:4} {entry['level']:8} {entry['mode']:5} {entry['corner']:4} "
              f"{entry['section']:10} {entry['item']:13} {entry['check']:22} {entry['worst_ns']:>8} "
              f"{entry['endpoints']:>6}  {entry['detail'][:90]}")


def summary(args):
    rows = []
    for part in ('fce_chan', 'fce_chip', 'flat'):
        path = args.out / part / 'part.tsv'
        if path.is_file():
            rows += read_table(path)
        else:
            rows.append(row(part, '-', '-', 'session', 'part', 'complete', 'FAIL',
                            f'not run: {path} was not written'))
    write_table(args.out / 'summary.tsv', rows)

    # Readable table: one line per figure, failures first within each level
    lines = [f"{'verdict':7} {'level':8} {'mode':5} {'corner':6} {'section':10} {'item':13} {'check':22} "
             f"{'worst ns':>9} {'limit':>6} {'ends':>6}  detail"]
    for entry in rows:
        lines.append(f"{entry['verdict']:7} {entry['level']:8} {entry['mode']:5} {entry['corner']:6} "
                     f"{entry['section']:10} {entry['item']:13} {entry['check']:22} {entry['worst_ns']:>9} "
                     f"{entry['limit_ns']:>6} {entry['endpoints']:>6}  {entry['detail']}")
    (args.out / 'summary.txt').write_text('\n'.join(lines) + '\n')

    incomplete = [entry for entry in rows if entry['section'] == 'session' and entry['verdict'] == 'FAIL']
    violated = [entry for entry in rows if entry['section'] != 'session' and entry['verdict'] == 'FAIL']
    for entry in incomplete:
        print(f"FAIL {entry['level']} {entry['mode']} {entry['corner']}: {entry['detail']}")
    print(f'final reports: {len(rows)} rows, {len(incomplete)} session failures, {len(violated)} figures failing; '
          f'{args.out / "summary.tsv"}')
    return 1 if incomplete or violated else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    level = commands.add_parser('level', help='setup, hold, recovery, removal and port slack of one level')
    level.add_argument('level', choices=sorted(PORTS))
    level.add_argument('--odb', type=Path, required=True)
    level.add_argument('--spef', type=Path, required=True)
    level.add_argument('--sdc', required=True, help='constraints, {mode} stands for the mode')
    level.add_argument('--views', type=Path, help="folder of the partition's timing views, for the top")
    level.add_argument('--modes', nargs='+', choices=['func', 'shift', 'capture'], default=['func', 'shift'])
    level.add_argument('--corners', nargs='+', choices=['slow', 'typ', 'fast'], default=['slow', 'typ', 'fast'])

    flat = commands.add_parser('clocks', help='flat_run.py all, with its tables')
    flat.add_argument('--chip-netlist', type=Path, required=True)
    flat.add_argument('--chan-netlist', type=Path, required=True)
    flat.add_argument('--chip-spef', type=Path, required=True)
    flat.add_argument('--chan-spef', type=Path, required=True)

    commands.add_parser('summary', help='one table of every part')

    for command in commands.choices.values():
        command.add_argument('--out', type=Path, required=True)
        command.add_argument('--jobs', type=int, default=2, help='sessions at once, one thread each')
        command.add_argument('--timeout', type=int, default=1800, help='seconds for one session')
    args = parser.parse_args()
    for name, value in vars(args).items():
        if isinstance(value, Path):
            setattr(args, name, Path(os.path.abspath(value)))
    args.out.mkdir(parents=True, exist_ok=True)

    if args.command == 'level':
        if args.level == 'fce_chan' and 'capture' in args.modes:
            parser.error("fce_chan's constraints know func and shift only")
        return level_reports(args)
    if args.command == 'clocks':
        return clocks(args)
    return summary(args)


if __name__ == '__main__':
    sys.exit(main())
