#!/usr/bin/env python3
# Stage costs from a build folder

import argparse
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ('place', 'cts', 'grt', 'route', 'signoff')
STAGE_NAMES = {'place': 'Placement', 'cts': 'Clock tree', 'grt': 'Global route', 'route': 'Detailed route',
               'signoff': 'Sign-off'}
FUNC_SDC = ('constraints/func/clocks.sdc constraints/environment.sdc constraints/func/ports.sdc '
            'constraints/func/resets.sdc constraints/crossings.sdc')
PORT_GROUPS = (('reset', r'(rst_n|ring_rst_n|apb_rst_n)$'), ('scan_in', r'scan_in\['), ('ring_in', r'ring_in_'),
               ('post', r'post_'), ('apb', r'apb_'), ('result_ready', r'result_ready$'))
NEAR_HOLD_PS = 20.0
SETUP_COUNT = 200
FIELDS = ('kind', 'end', 'start', 'clock', 'slack', 'arrival', 'required', 'capture', 'start_arrival')


class Failure(Exception):
    pass


def log(message):
    print(f'stage_costs: {message}', flush=True)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f'missing {path}')
    return path


# Find the databases, parasitics and sign-off reports of a build
def inputs(build):
    run = build / 'saat_slice'
    signoff = build / 'signoff' / 'saat_slice'
    found = {
        'place': {'odb': need(run / '4_place.odb')},
        'cts': {'odb': need(run / '6_cts.odb')},
        'grt': {'odb': need(run / '7_global_route.odb')},
        'route': {'odb': need(run / '8_route.odb'), 'ss': need(run / '8_route.spef'),
                  'ff': need(run / '8_route.spef')},
        'signoff': {'odb': need(run / '9_final.odb'), 'ss': need(signoff / 'parasitics' / 'SS.spef'),
                    'ff': need(signoff / 'parasitics' / 'FF.spef')},
    }
    need(build / 'platform' / 'platform.tcl')
    reports = {}
    for corner in ('SS', 'FF'):
        folder = signoff / 'timing' / 'func' / corner
        reports[corner] = {name: need(folder / name) for name in ('sta.tsv', 'setup.rpt', 'hold.rpt')}
    return found, reports


# Time one stage in its own OpenROAD session
def run_stage(stage, files, build, work, reuse):
    output = work / f'{stage}.tsv'
    if reuse and output.is_file():
        log(f'{stage}: reusing {output}')
        return output
    env = dict(os.environ)
    env.update({
        'PLATFORM_DIR': str(build / 'platform'), 'THREADS': '1', 'RUN_DIR': str(work / 'run'),
        'FUNC_SDC': env.get('FUNC_SDC', FUNC_SDC), 'COST_STAGE': stage, 'COST_ODB': str(files['odb']),
        'COST_OUTPUT': str(output), 'COST_SPEF_SS': str(files.get('ss', '')),
        'COST_SPEF_FF': str(files.get('ff', '')),
    })
    log(f'{stage}: timing {files["odb"]}')
    command = ['openroad', '-no_init', '-no_splash', '-exit', '-threads', '1', '-log', str(work / f'{stage}.log'),
               str(ROOT / 'scripts' / 'stage_costs.tcl')]
    with open(work / f'{stage}.out', 'w') as out:
        status = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not output.is_file():
        raise Failure(f'{stage}: OpenROAD failed, see {work / (stage + ".out")}')
    log(f'{stage}: done')
    return output


def read_stage(path):
    rows = {}
    ended = False
    for line in path.read_text().splitlines():
        if line == '# end':
            ended = True
        if not line or line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) != len(FIELDS):
            raise Failure(f'{path}: bad line {line!r}')
        row = dict(zip(FIELDS, fields))
        for key in FIELDS[4:]:
            row[key] = float(row[key])
        rows.setdefault(row['kind'], []).append(row)
    if not ended:
        raise Failure(f'{path} is cut short')
    return rows


# Per-endpoint slacks of sign-off's own timing, in ps
def read_signoff(path, side):
    slacks = {}
    worst = None
    for line in path.read_text().splitlines():
        fields = line.split('\t')
        if fields[0] == 'slack' and fields[1] == side:
            slacks[fields[5]] = float(fields[4]) * 1000.0
        elif fields[0] == 'worst' and fields[1] == side:
            worst = float(fields[2]) * 1000.0
    if not slacks or worst is None:
        raise Failure(f'no {side} slacks in {path}')
    return slacks, worst


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    index = fraction * (len(ordered) - 1)
    low = math.floor(index)
    high = math.ceil(index)
    return ordered[low] + (ordered[high] - ordered[low]) * (index - low)


def spread(values):
    return {'count': len(values), 'worst': max(values) if values else math.nan,
            'p99': percentile(values, 0.99), 'p95': percentile(values, 0.95), 'median': percentile(values, 0.5)}


def group_of(port):
    for name, pattern in PORT_GROUPS:
        if re.match(pattern, port):
            return name
    return 'other'


def split(row):
    # Launch is the clock or port arrival at the start point, data the rest.
    return {'launch': row['start_arrival'], 'data': row['arrival'] - row['start_arrival'],
            'capture': row['capture'], 'check': row['required'] - row['capture']}


def fmt(value, width=7):
    return f'{value:{width}.1f}' if isinstance(value, float) and math.isfinite(value) else f'{"--":>{width}}'


# Hold from the input ports: worst per port and drift per path
def port_hold(stages, kind, early):
    paths = {stage: {(row['start'], row['end']): row for row in stages[stage].get(kind, [])}
             for stage in (early, 'signoff')}
    drifts = {}
    worst = {}
    for key, row in paths['signoff'].items():
        port = key[0]
        group = group_of(port)
        worst.setdefault(port, [math.inf, math.inf, group])
        worst[port][1] = min(worst[port][1], row['slack'])
        if key in paths[early]:
            before = paths[early][key]
            worst[port][0] = min(worst[port][0], before['slack'])
            drifts.setdefault(group, []).append((before['slack'] - row['slack'], key, before, row))
    missing = len(set(paths['signoff']) - set(paths[early]))
    return worst, drifts, missing


def hold_tables(stages, out):
    figures = {}
    groups = [name for name, _ in PORT_GROUPS] + ['other']
    for early in ('cts', 'grt'):
        out.append(f'Hold at FF, port to register, {STAGE_NAMES[early].lower()} to sign-off (ps, loss is '
                   f'the stage slack less the signed-off slack; near: under {NEAR_HOLD_PS:.0f} ps at the stage)')
        out.append(f'  {"group":<14}{"ports":>6}{"paths":>7}{"worst " + early:>12}{"worst signoff":>15}'
                   f'{"loss max":>10}{"p99":>7}{"median":>8}{"near":>6}{"near max":>10}{"p99":>7}')
        total = []
        total_near = []
        for kind in ('port_hold', 'reset_hold'):
            worst, drifts, missing = port_hold(stages, kind, early)
            if missing:
                out.append(f'  ({missing} {kind} paths at sign-off not found at {early})')
            for group in groups:
                if group not in drifts:
                    continue
                losses = [item[0] for item in drifts[group]]
                near = [item[0] for item in drifts[group] if item[2]['slack'] < NEAR_HOLD_PS]
                total += losses
                total_near += near
                ports = [port for port, entry in worst.items() if entry[2] == group]
                stats = spread(losses)
                near_stats = spread(near)
                low_early = min(worst[port][0] for port in ports)
                low_signoff = min(worst[port][1] for port in ports)
                out.append(f'  {group:<14}{len(ports):>6}{len(losses):>7}{fmt(low_early, 12)}{fmt(low_signoff, 15)}'
                           f'{fmt(stats["worst"], 10)}{fmt(stats["p99"])}{fmt(stats["median"], 8)}'
                           f'{len(near):>6}{fmt(near_stats["worst"], 10)}{fmt(near_stats["p99"])}')
                figures[f'port_hold_{early}_{group}'] = dict(stats, near=near_stats,
                                                            worst_stage=low_early, worst_signoff=low_signoff)
        stats = spread(total)
        near_stats = spread(total_near)
        figures[f'port_hold_{early}_all'] = dict(stats, near=near_stats)
        out.append(f'  {"all":<14}{"":>6}{len(total):>7}{"":>12}{"":>15}'
                   f'{fmt(stats["worst"], 10)}{fmt(stats["p99"])}{fmt(stats["median"], 8)}'
                   f'{len(total_near):>6}{fmt(near_stats["worst"], 10)}{fmt(near_stats["p99"])}')
        out.append('')

        # Every hold endpoint, and those near the margin at the stage
        ends = {row['end']: row for row in stages[early]['hold']}
        signed = {row['end']: row for row in stages['signoff']['hold']}
        pairs = [(ends[end]['slack'], ends[end]['slack'] - row['slack'], '/' in row['start'])
                 for end, row in signed.items() if end in ends]
        for label, key, values in (('every endpoint', 'all', [loss for _, loss, _ in pairs]),
                                   (f'endpoints under {NEAR_HOLD_PS:.0f} ps at the stage', 'near',
                                    [loss for slack, loss, _ in pairs if slack < NEAR_HOLD_PS]),
                                   (f'register-to-register endpoints under {NEAR_HOLD_PS:.0f} ps at the stage',
                                    'near_registers',
                                    [loss for slack, loss, register in pairs if register and slack < NEAR_HOLD_PS])):
            stats = spread(values)
            figures[f'hold_{early}_{key}'] = stats
            out.append(f'Hold at FF, {label}, {STAGE_NAMES[early].lower()} to sign-off: {stats["count"]} endpoints, '
                       f'loss max {fmt(stats["worst"], 0)}, p99 {fmt(stats["p99"], 0)}, '
                       f'median {fmt(stats["median"], 0)} ps')
        out.append('')
    return figures


def port_listing(stages, out):
    out.append('Worst hold slack at FF of each input port (ps)')
    out.append(f'  {"port":<24}{"group":<14}{"cts":>8}{"grt":>8}{"signoff":>9}{"grt loss":>10}')
    per_stage = {}
    for stage in ('cts', 'grt', 'signoff'):
        for kind in ('port_hold', 'reset_hold'):
            for row in stages[stage].get(kind, []):
                key = row['start']
                per_stage.setdefault(key, {}).setdefault(stage, math.inf)
                per_stage[key][stage] = min(per_stage[key][stage], row['slack'])
    for port in sorted(per_stage, key=lambda name: (per_stage[name].get('signoff', math.inf), name)):
        values = per_stage[port]
        loss = values.get('grt', math.nan) - values.get('signoff', math.nan)
        out.append(f'  {port:<24}{group_of(port):<14}{fmt(values.get("cts", math.nan), 8)}'
                   f'{fmt(values.get("grt", math.nan), 8)}{fmt(values.get("signoff", math.nan), 9)}{fmt(loss, 10)}')
    out.append('')


def setup_tables(stages, signoff_slacks, out):
    figures = {}
    signed = {row['end']: row for row in stages['signoff']['setup']}
    chosen = sorted(signoff_slacks, key=lambda end: (signoff_slacks[end], end))[:SETUP_COUNT]
    by_stage = {stage: {row['end']: row for row in stages[stage]['setup']} for stage in STAGES}
    out.append(f'Setup at SS, the {len(chosen)} worst endpoints of sign-off '
               f'({fmt(signoff_slacks[chosen[0]], 0)} to {fmt(signoff_slacks[chosen[-1]], 0)} ps)')
    out.append(f'  {"stage":<16}{"found":>6}{"worst":>8}{"median":>8}'
               f'{"to next: worst":>16}{"p95":>7}{"median":>8}'
               f'{"to signoff: worst":>19}{"p95":>7}{"median":>8}')
    for index, stage in enumerate(STAGES):
        rows = by_stage[stage]
        found = [end for end in chosen if end in rows]
        slacks = [rows[end]['slack'] for end in found]
        following = STAGES[index + 1] if index + 1 < len(STAGES) else None
        to_next = [rows[end]['slack'] - by_stage[following][end]['slack'] for end in found
                   if following and end in by_stage[following]]
        to_signoff = [rows[end]['slack'] - by_stage['signoff'][end]['slack'] for end in found
                      if end in by_stage['signoff']]
        next_stats = spread(to_next)
        signoff_stats = spread(to_signoff)
        figures[f'setup_{stage}'] = {'found': len(found), 'worst_slack': min(slacks) if slacks else math.nan,
                                     'to_next': next_stats, 'to_signoff': signoff_stats}
        out.append(f'  {STAGE_NAMES[stage]:<16}{len(found):>6}{fmt(min(slacks) if slacks else math.nan, 8)}'
                   f'{fmt(percentile(slacks, 0.5), 8)}{fmt(next_stats["worst"], 16)}{fmt(next_stats["p95"])}'
                   f'{fmt(next_stats["median"], 8)}{fmt(signoff_stats["worst"], 19)}{fmt(signoff_stats["p95"])}'
                   f'{fmt(signoff_stats["median"], 8)}')
    out.append('  (loss is the stage slack less the later slack, in ps, so a positive loss is a cost)')
    out.append('')

    # Split the loss into clock and data
    out.append('Setup loss to sign-off split by cause, median (p95) over the same endpoints, ps')
    out.append(f'  {"stage":<16}{"capture clock":>16}{"launch clock":>16}{"both clocks":>16}{"data path":>16}'
               f'{"check":>16}')
    for stage in STAGES[:-1]:
        rows = by_stage[stage]
        parts = {name: [] for name in ('capture', 'launch', 'clocks', 'data', 'check')}
        for end in chosen:
            if end not in rows or end not in signed:
                continue
            before = split(rows[end])
            after = split(signed[end])
            # Each part is a loss: an earlier capture or a later launch costs setup slack
            parts['capture'].append(before['capture'] - after['capture'])
            parts['launch'].append(after['launch'] - before['launch'])
            parts['clocks'].append(parts['capture'][-1] + parts['launch'][-1])
            parts['data'].append(after['data'] - before['data'])
            parts['check'].append(before['check'] - after['check'])
        cells = ''.join(f'{fmt(percentile(parts[name], 0.5), 7)} ({fmt(percentile(parts[name], 0.95), 5).strip()})'
                        .rjust(16) for name in ('capture', 'launch', 'clocks', 'data', 'check'))
        figures[f'setup_split_{stage}'] = {name: {'median': percentile(values, 0.5), 'p95': percentile(values, 0.95)}
                                           for name, values in parts.items()}
        out.append(f'  {STAGE_NAMES[stage]:<16}{cells}')
    out.append('  (placement times ideal clocks, so its clock parts are the whole insertion delay)')
    out.append('')
    return figures


def examples(stages, out):
    for early in ('cts', 'grt'):
        out.append(f'Largest hold losses of port paths under 20 ps at sign-off, {STAGE_NAMES[early].lower()} '
                   f'to sign-off (ps)')
        out.append(f'  {"port":<18}{"endpoint":<42}{early:>7}{"signoff":>8}{"capture":>9}{"port":>7}'
                   f'{"data":>7}{"check":>7}')
        _, drifts, _ = port_hold(stages, 'port_hold', early)
        items = sorted((item for values in drifts.values() for item in values if item[3]['slack'] < 20),
                       key=lambda item: -item[0])[:8]
        for loss, (port, end), before, after in items:
            b, a = split(before), split(after)
            out.append(f'  {port:<18}{end:<42}{fmt(before["slack"])}{fmt(after["slack"], 8)}'
                       f'{fmt(a["capture"] - b["capture"], 9)}{fmt(a["launch"] - b["launch"])}'
                       f'{fmt(a["data"] - b["data"])}{fmt(a["check"] - b["check"])}')
        out.append('  (changes to sign-off of the capture clock, of the port arrival, which is the clock arrival at '
                   'the reference register, of the data path and of the check)')
        out.append('')


def main():
    parser = argparse.ArgumentParser(description='Measure per-endpoint slack changes between the stages of a build.')
    parser.add_argument('build', type=Path)
    parser.add_argument('--work', type=Path, help='folder for the stage timing files')
    parser.add_argument('--jobs', type=int, default=2, help='OpenROAD sessions at a time, one thread each')
    parser.add_argument('--reuse', action='store_true', help='reuse stage timing files already in the work folder')
    parser.add_argument('--report', type=Path, help='report file, the work folder\'s stage_costs.txt by default')
    args = parser.parse_args()
    build = args.build.resolve()
    work = (args.work or build / 'stage_costs').resolve()
    report = args.report or work / 'stage_costs.txt'

    try:
        # Check every input before the first session
        files, reports = inputs(build)
        work.mkdir(parents=True, exist_ok=True)
        log(f'build {build}, work folder {work}')

        # Time each stage
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 2))) as pool:
            futures = {stage: pool.submit(run_stage, stage, files[stage], build, work, args.reuse) for stage in STAGES}
            outputs = {stage: future.result() for stage, future in futures.items()}
        stages = {stage: read_stage(path) for stage, path in outputs.items()}
        for stage in STAGES:
            for kind in ('setup', 'hold', 'port_hold'):
                if not stages[stage].get(kind):
                    raise Failure(f'{stage}: no {kind} paths')

        # Compare the own sign-off timing with sign-off's
        setup_slacks, setup_worst = read_signoff(reports['SS']['sta.tsv'], 'max')
        hold_slacks, hold_worst = read_signoff(reports['FF']['sta.tsv'], 'min')
        own = {'max': {row['end']: row['slack'] for row in stages['signoff']['setup']},
               'min': {row['end']: row['slack'] for row in stages['signoff']['hold']}}
        out = [f'Stage costs of {build}', '']
        for side, slacks, worst in (('max', setup_slacks, setup_worst), ('min', hold_slacks, hold_worst)):
            common = [end for end in slacks if end in own[side]]
            if len(common) < 0.99 * len(slacks):
                raise Failure(f'only {len(common)} of {len(slacks)} sign-off {side} endpoints timed at sign-off')
            offset = max(abs(own[side][end] - slacks[end]) for end in common)
            own_worst = min(own[side].values())
            corner = 'SS' if side == 'max' else 'FF'
            out.append(f'Sign-off {"setup" if side == "max" else "hold"} at {corner}: worst {worst:.1f} ps in '
                       f'sign-off\'s report, {own_worst:.1f} ps here, endpoints within {offset:.1f} ps')
            if offset > 2.0:
                raise Failure(f'own sign-off timing is {offset:.1f} ps off sign-off\'s report ({side})')
        out.append('')

        figures = {'build': str(build)}
        figures.update(hold_tables(stages, out))
        examples(stages, out)
        figures.update(setup_tables(stages, setup_slacks, out))
        port_listing(stages, out)
    except Failure as error:
        log(f'FAIL: {error}')
        return 1

    report.write_text('\n'.join(out) + '\n')
    figures_file = report.with_suffix('.json')
    figures_file.write_text(json.dumps(figures, indent=1, default=lambda value: None) + '\n')
    print('\n'.join(out[:80]))
    log(f'report {report}, figures {figures_file}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
