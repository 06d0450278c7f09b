#!/usr/bin/env python3
"""Flat timing and per-instance clock figures of fce_chip in OpenSTA."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

from tables import INSTANCES, limit_verdict, number, read_table

ROOT = Path(__file__).resolve().parents[2]
TOOLS = ROOT / 'flow' / 'tools'
CASES = ROOT / 'tests' / 'cases'
BUILD = Path(os.environ.get('BUILD', ROOT / 'build'))
CHAN_RESULTS = BUILD / 'fce_chan/results/ihp-sg13g2/fce_chan/base'
CHIP_RESULTS = BUILD / 'fce_chip/results/ihp-sg13g2/fce_chip/base'

KINDS = {
    'timing': {'script': 'flat_timing.tcl', 'done': 'flat timing done', 'table': 'flat_timing'},
    'clocks': {'script': 'clock_instances.tcl', 'done': 'clock instances done', 'table': 'clock_instances'},
}


def session_inputs(args, chan_netlist=None, chan_spef=None):
    settings = {
        'FLAT_CHIP_NETLIST': str(args.chip_netlist),
        'FLAT_CHAN_NETLIST': str(chan_netlist or args.chan_netlist),
        'FLAT_INSTANCES': ' '.join(INSTANCES),
    }
    if args.no_spef:
        settings['FLAT_NO_SPEF'] = '1'
    else:
        settings['FLAT_CHIP_SPEF'] = str(args.chip_spef)
        settings['FLAT_CHAN_SPEF'] = str(chan_spef or args.chan_spef)
    return settings


def run_session(kind, mode, corner, folder, settings, timeout, case=None):
    """One sta session; returns its result with the failures the driver found."""
    folder.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    env.setdefault('PDK_ROOT', '/opt/pdk')
    env.update(settings)
    env.update({
        'FLAT_MODE': mode,
        'FLAT_CORNER': corner,
        'FLAT_SDC': str(ROOT / 'flow' / 'fce_chip' / f'{mode}.sdc'),
        'FLAT_REPORT': str(folder / 'report.txt'),
        'FLAT_SUMMARY': str(folder / 'summary.tsv'),
        'FLAT_PATHS': str(folder / 'paths.tsv'),
        'FLAT_CASE': str(case) if case else '',
    })
    for name in ('report.txt', 'report.txt.setup', 'report.txt.hold', 'summary.tsv', 'paths.tsv'):
        (folder / name).unlink(missing_ok=True)
    log = folder / 'sta.log'
    command = ['sta', '-no_init', '-no_splash', '-threads', '1', '-exit', str(TOOLS / KINDS[kind]['script'])]
    result = {'kind': kind, 'mode': mode, 'corner': corner, 'folder': folder, 'fails': [], 'lines': [],
              'complete': False}
    try:
        with open(log, 'w') as handle:
            code = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except FileNotFoundError:
        result['fails'].append('FAIL tool: sta is not installed')
        return result
    except subprocess.TimeoutExpired:
        result['fails'].append(f'FAIL time: sta ran past {timeout} s')
        return result
    text = log.read_text(errors='replace')
    result['code'] = code
    result['complete'] = KINDS[kind]['done'] in text
    result['lines'] = [line for line in text.splitlines() if re.match(r'(PASS|FAIL|INFO) ', line)]
    result['fails'] = [line for line in result['lines'] if line.startswith('FAIL ')]
    if not result['complete']:
        errors = [line for line in text.splitlines() if line.startswith('Error')]
        if not result['fails']:
            result['fails'].append(f'FAIL crash: sta exited {code} before its report'
                                   + (f' ({errors[-1]})' if errors else ''))
        return result
    if code != 0 and not result['fails']:
        result['fails'].append(f'FAIL crash: sta exited {code} with no failure named')
    if code == 0 and result['fails']:
        result['fails'].append('FAIL crash: sta exited 0 after a failure')
    result['fails'] += check_summary(kind, mode, corner, folder / 'summary.tsv')
    return result


def check_summary(kind, mode, corner, path):
    """The summary must hold every row the mode needs, each parsed and consistent."""
    if not path.is_file() or not path.read_text().strip():
        return [f'FAIL summary: {path} was not written']
    rows = read_table(path)
    fails = []
    if kind == 'timing':
        for row in rows:
            worst = number(row['worst_ns'])
            violating = number(row['violating'])
            # A miss under half a picosecond prints as -0.000 with its count
            failing = worst is not None and (worst < 0 or (violating or 0) > 0)
            if worst is None or violating is None or row['verdict'] != ('FAIL' if failing else 'PASS'):
                fails.append(f"FAIL summary: unparsed row {'/'.join(row.values())}")
        found = {(row['check'], row['scope']) for row in rows}
        for check in ('setup', 'hold'):
            for scope in INSTANCES + ['top', 'boundary', 'all']:
                if (check, scope) not in found:
                    fails.append(f'FAIL summary: no {check} row for {scope}')
    else:
        for row in rows:
            value = number(row['value_ns'])
            expected = limit_verdict(value, row['limit_ns'])
            if value is None or row['verdict'] != expected:
                fails.append(f"FAIL summary: unparsed row {'/'.join(row.values())}")
        found = {(row['instance'], row['figure'], row['clock']) for row in rows}
        for region in INSTANCES + ['top', 'generator']:
            for figure in ('insertion_max', 'insertion_min', 'skew'):
                if (region, figure, 'clk_core') not in found:
                    fails.append(f'FAIL summary: no clk_core {figure} row for {region}')
        # The island row counts register pairs, and none is allowed.
        island = [row for row in rows if (row['instance'], row['figure']) == ('generator', 'island_paths')]
        if len(island) != 1:
            fails.append(f'FAIL summary: {len(island)} island_paths rows for the generator, not one')
        else:
            pairs = number(island[0]['value_ns'])
            if number(island[0]['limit_ns']) != 0 or pairs is None or pairs < 0 or pairs != int(pairs):
                fails.append(f"FAIL summary: unparsed island row {'/'.join(island[0].values())}")
        if mode == 'func' and not any(row['figure'] == 'crossing' for row in rows):
            fails.append('FAIL summary: no crossing row in func')
    return fails


def run_all(jobs, sessions):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_session, *session) for session in sessions]
        return [future.result() for future in futures]


def show(result):
    kind, mode, corner = result['kind'], result['mode'], result['corner']
    summary = result['folder'] / 'summary.tsv'
    if kind == 'timing' and summary.is_file() and result['complete']:
        for row in read_table(summary):
            print(f"{row['verdict']} {mode:5} {corner:4} {row['check']:5} {row['scope']:9} "
                  f"worst {row['worst_ns']:>8} ns  violating {row['violating']:>5}  paths {row['paths']}")
    elif kind == 'clocks':
        for line in result['lines']:
            if not line.startswith('FAIL ') or re.match(r'FAIL (u_chan\d|top|generator) ', line):
                print(f'{line[:4]} {mode:5} {corner:4} {line[5:]}')
    for line in result['fails']:
        if not (kind == 'clocks' and re.match(r'FAIL (u_chan\d|top|generator) ', line)) \
                and not re.match(r'FAIL (setup|hold) \w+/\w+ ', line):
            print(f'FAIL {mode:5} {corner:4} {line[5:]}')


def analyse(args):
    settings = session_inputs(args)
    sessions = [(kind, mode, corner, args.out / kind / f'{mode}_{corner}', settings, args.timeout, args.case)
                for kind in args.kinds for mode in args.modes for corner in args.corners]
    results = run_all(args.jobs, sessions)
    if args.no_spef:
        print('no parasitics read')

    # Tables of all sessions
    for kind in args.kinds:
        for name, source in ((KINDS[kind]['table'], 'summary.tsv'), ('flat_timing_paths', 'paths.tsv')):
            if kind != 'timing' and source == 'paths.tsv':
                continue
            header = None
            lines = []
            for result in results:
                path = result['folder'] / source
                content = path.read_text().splitlines() if path.is_file() else []
                if result['kind'] == kind and content:
                    header = header or content[0]
                    lines += content[1:]
            if header:
                (args.out / f'{name}.tsv').write_text('\n'.join([header] + lines) + '\n')
        reports = [result['folder'] / 'report.txt' for result in results if result['kind'] == kind]
        (args.out / f"{KINDS[kind]['table']}.txt").write_text(
            '\n\n'.join(path.read_text() for path in reports if path.is_file()))

    failed = 0
    for result in results:
        show(result)
        failed += bool(result['fails'])
    for kind in args.kinds:
        print(f"{KINDS[kind]['table']}: tables in {args.out}")
    print(f'{len(results) - failed} passed, {failed} failed')
    return 1 if failed else 0


def negative(args):
    """Spoiled inputs that each session must reject for the reason named."""
    out = args.out / 'negative'
    out.mkdir(parents=True, exist_ok=True)
    mode, corner = 'func', 'slow'
    settings = session_inputs(args)
    cases = [
        ('flat_slow_partition', 'timing', session_inputs(args), CASES / 'flat_slow_partition.tcl',
         rf'^FAIL setup {mode}/{corner} u_chan1 '),
        ('flat_no_partition', 'timing', session_inputs(args, chan_netlist=CASES / 'flat_no_partition.v'), None,
         r'^FAIL link u_chan0 is a black box'),
        ('clock_late_leaf', 'clocks', session_inputs(args), CASES / 'clock_late_leaf.tcl',
         r'^FAIL u_chan2 +skew +clk_core '),
        ('clock_island_join', 'clocks', session_inputs(args), CASES / 'clock_island_join.tcl',
         r'^FAIL generator +island_paths +clk_core '),
    ]
    skipped = []
    if args.no_spef:
        skipped.append('flat_spoil_spef')
    else:
        spoiled = out / 'fce_chan_spoiled.spef'
        spoil = subprocess.run([sys.executable, str(CASES / 'flat_spoil_spef.py'), str(args.chan_spef),
                                str(spoiled)], capture_output=True, text=True)
        if spoil.returncode != 0:
            print(f'FAIL negative flat_spoil_spef: {spoil.stderr.strip() or spoil.stdout.strip()}')
            skipped.append('flat_spoil_spef')
        else:
            cases.append(('flat_spoil_spef', 'timing', session_inputs(args, chan_spef=spoiled), None,
                          r'^FAIL parasitics \d+ loaded drivers without parasitics'))

    # The reason must be absent from the untouched design.
    sessions = [(kind, mode, corner, out / f'baseline_{kind}', settings, args.timeout, None)
                for kind in sorted({case[1] for case in cases})]
    sessions += [(kind, mode, corner, out / name, inputs, args.timeout, case)
                 for name, kind, inputs, case, _ in cases]
    results = run_all(args.jobs, sessions)
    baseline = {result['kind']: result for result in results[:len(sessions) - len(cases)]}
    passed = failed = 0
    for (name, kind, _, _, reason), result in zip(cases, results[len(sessions) - len(cases):]):
        matches = [line for line in result['fails'] if re.search(reason, line)]
        before = [line for line in baseline[kind]['fails'] + baseline[kind]['lines'] if re.search(reason, line)]
        if not baseline[kind]['complete']:
            first = baseline[kind]['fails'][0][:100] if baseline[kind]['fails'] else 'no failure named'
            verdict = f'FAIL negative {name}: the untouched design did not run through ({first})'
        elif before:
            verdict = f'FAIL negative {name}: the untouched design already fails this way ({before[0][:100]})'
        elif not matches:
            verdict = (f'FAIL negative {name}: not rejected for the expected reason; '
                       + (f'first failure {result["fails"][0][:100]}' if result['fails'] else 'no failure'))
        else:
            verdict = f'PASS negative {name}: {matches[0][:120]}'
        print(verdict)
        if verdict.startswith('PASS'):
            passed += 1
        else:
            failed += 1
    for name in skipped:
        print(f'FAIL negative {name}: not run, it needs parasitics')
        failed += 1
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


NETLIST_SCRIPT = '''\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
write_verilog -remove_cells {{}} {verilog}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file {spef}
'''


def netlists(args):
    """Verilog and placement-estimate SPEF from databases, for runs before the final netlists exist."""
    args.out.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2/libs.ref'
    libs = [kit / 'sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib',
            kit / 'sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib',
            kit / 'sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib',
            kit / 'sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib']
    env = dict(os.environ)
    env.setdefault('FLOW_HOME', '/opt/orfs/flow')
    status = 0
    for design, odb, extra in (('fce_chan', args.chan_odb, []), ('fce_chip', args.chip_odb, [args.chan_lib])):
        script = args.out / f'{design}_netlist.tcl'
        script.write_text(NETLIST_SCRIPT.format(
            libs=' '.join(str(lib) for lib in libs + extra), odb=odb,
            verilog=args.out / f'{design}.v', spef=args.out / f'{design}.spef'))
        log = args.out / f'{design}_netlist.log'
        with open(log, 'w') as handle:
            code = subprocess.run(['openroad', '-no_init', '-no_splash', '-threads', '4', '-exit', str(script)],
                                  env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        made = all((args.out / f'{design}.{suffix}').is_file() for suffix in ('v', 'spef'))
        print(f"{'PASS' if code == 0 and made else 'FAIL'} netlist {design}: "
              f"{args.out / design}.v and .spef (log {log})")
        status |= code != 0 or not made
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('command', choices=['timing', 'clocks', 'all', 'negative', 'netlists'])
    parser.add_argument('--chip-netlist', type=Path, default=CHIP_RESULTS / '6_final.v')
    parser.add_argument('--chan-netlist', type=Path, default=CHAN_RESULTS / '6_final.v')
    parser.add_argument('--chip-spef', type=Path, default=CHIP_RESULTS / '6_final.spef')
    parser.add_argument('--chan-spef', type=Path, default=CHAN_RESULTS / '6_final.spef')
    parser.add_argument('--no-spef', action='store_true', help='time without parasitics')
    parser.add_argument('--modes', nargs='+', choices=['func', 'shift', 'capture'], default=['func', 'shift'],
                        help='scan capture (flow/fce_chip/capture.sdc) runs only when named')
    parser.add_argument('--corners', nargs='+', choices=['slow', 'fast'], default=['slow', 'fast'])
    parser.add_argument('--case', type=Path, help='Tcl file sourced after the design is read')
    parser.add_argument('--out', type=Path, default=BUILD / 'fce_chip' / 'reports' / 'flat')
    parser.add_argument('--jobs', type=int, default=4, help='sta sessions at once, one thread each')
    parser.add_argument('--timeout', type=int, default=600, help='seconds for one session')
    parser.add_argument('--chan-odb', type=Path, help='netlists: partition database')
    parser.add_argument('--chip-odb', type=Path, help='netlists: top database')
    parser.add_argument('--chan-lib', type=Path, help="netlists: the partition's Liberty view for the top")
    args = parser.parse_args()
    for name, value in vars(args).items():
        if isinstance(value, Path):
            setattr(args, name, Path(os.path.abspath(value)))
    args.out.mkdir(parents=True, exist_ok=True)

    if args.command == 'netlists':
        if not (args.chan_odb and args.chip_odb and args.chan_lib):
            parser.error('netlists needs --chan-odb, --chip-odb and --chan-lib')
        return netlists(args)
    if args.command == 'negative':
        return negative(args)
    args.kinds = ['timing', 'clocks'] if args.command == 'all' else [args.command]
    return analyse(args)


if __name__ == '__main__':
    sys.exit(main())
