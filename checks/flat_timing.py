#!/usr/bin/env python3
"""Flat timing of both levels in each mode and corner: slack, insertion delay and skew of core_clk.

Each mode's constraints are timed at every corner given, in a session of their own, with the netlists
and parasitics of both levels. Setup and hold must be at or above zero at every corner, and the
insertion delay and skew of core_clk over every register and SRAM clock pin of both levels within
their limits. The worst setup and hold path of each mode and corner is printed with its ends.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

FIGURES = ('setup_wns_ps', 'setup_tns_ps', 'hold_wns_ps', 'hold_tns_ps', 'tiles_annotated')


class CannotRun(Exception):
    pass


def latency(lines, clock):
    """Least and largest latency and the skew of the clock's rise to rise block."""
    inside = False
    found = {}
    for line in lines:
        if line.startswith('Clock '):
            inside = line.split()[1] == clock
            continue
        if not inside:
            continue
        words = line.split()
        if words[-1:] == ['latency'] and words[-2:-1] != ['source'] and 'latency' not in found:
            numbers = [float(word) for word in words[:-1]]
            found['latency'] = (min(numbers), max(numbers))
        elif words[-1:] == ['skew'] and 'skew' not in found:
            found['skew'] = float(words[0])
        if len(found) == 2:
            return found['latency'], found['skew']
    raise CannotRun('no latency report of %s' % clock)


def worst_paths(lines, name):
    """{'max': (start, end, slack), 'min': ...} from the timer's two path reports."""
    paths = {}
    start = end = kind = None
    for line in lines:
        match = re.match(r'^Startpoint: (\S+)', line)
        if match:
            start, end, kind = match.group(1), None, None
            continue
        match = re.match(r'^Endpoint: (\S+)', line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r'^Path Type: (max|min)$', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)', line)
        # One path a path group is listed; the worst of them is the worst of all.
        if match and start and end and kind:
            slack = float(match.group(1))
            if kind not in paths or slack < paths[kind][2]:
                paths[kind] = (start, end, slack)
            start = end = kind = None
    for kind in ('max', 'min'):
        if kind not in paths:
            raise CannotRun('%s: no worst %s path in the report' % (name, kind))
    return paths


def run_session(args, mode, corner):
    environment = dict(os.environ)
    top_spef = args.top_spef.format(corner=corner)
    tile_spef = args.tile_spef.format(corner=corner)
    annotated = os.path.isfile(top_spef) and os.path.isfile(tile_spef)
    sdc = args.sdc.format(mode=mode)
    if not os.path.isfile(sdc):
        raise CannotRun('%s is missing' % sdc)
    environment.update({
        'FLAT_CORNER': corner,
        'FLAT_LIB_DIR': args.lib_dir,
        'FLAT_TOP_NETLIST': os.path.abspath(args.top_netlist),
        'FLAT_TILE_NETLIST': os.path.abspath(args.tile_netlist),
        'FLAT_TOP_SPEF': os.path.abspath(top_spef) if annotated else '',
        'FLAT_TILE_SPEF': os.path.abspath(tile_spef) if annotated else '',
        'FLAT_SDC': sdc,
    })
    name = 'flat_%s_%s' % (mode, corner)
    log_path = os.path.join(args.work, name + '.log')
    command = args.timer.split() + [os.path.join(os.path.dirname(os.path.abspath(__file__)), 'flat_timing.tcl')]
    with open(log_path, 'w') as log:
        try:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                      timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun('%s %s: no end after %d s' % (mode, corner, args.timeout))
    with open(log_path) as log:
        lines = log.read().splitlines()
    if finished.returncode != 0:
        raise CannotRun('%s %s: the timer exited %d, see %s' % (mode, corner, finished.returncode, log_path))

    figures = {}
    for line in lines:
        match = re.match(r'^figure (\S+) (\S+)$', line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [item for item in FIGURES if item not in figures]
    if annotated and 'unannotated_drivers' not in figures:
        missing.append('unannotated_drivers')
    if missing:
        raise CannotRun('%s %s: no %s in %s' % (mode, corner, missing[0], log_path))
    for line in lines:
        match = re.match(r'^latch_path (\S+) (\S+) (\S+)$', line)
        if match:
            figures['latch_path_ps'] = float(match.group(1))
            latch_path = (match.group(2), match.group(3))
    (earliest, latest), figures['skew_ps'] = latency(lines, 'core_clk')
    figures['insertion_ps'] = latest
    paths = worst_paths(lines, '%s %s' % (mode, corner))
    if 'latch_path_ps' in figures:
        paths['latch'] = latch_path + (figures['latch_path_ps'],)
    return figures, annotated, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--timer', required=True, help='timing command that runs a Tcl script')
    parser.add_argument('--lib-dir', required=True)
    parser.add_argument('--sdc', required=True, help='constraints of a mode, with {mode}')
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--tiles', type=int, required=True)
    parser.add_argument('--insertion', type=float, required=True, help='largest insertion delay in ps')
    parser.add_argument('--skew', type=float, required=True, help='largest skew in ps')
    parser.add_argument('--top-spef', required=True, help='path with {corner}')
    parser.add_argument('--tile-spef', required=True, help='path with {corner}')
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=1, help='sessions side by side')
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('--must-fail', default='',
                        help='a bad input: pass only where the check fails with this text among its misses')
    parser.add_argument('top_netlist')
    parser.add_argument('tile_netlist')
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    results = []
    misses = []
    try:
        for path in (args.top_netlist, args.tile_netlist):
            if not os.path.isfile(path):
                raise CannotRun('%s is missing' % path)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {session: pool.submit(run_session, args, *session) for session in sessions}
            outcomes = {session: future.result() for session, future in futures.items()}
        for mode, corner in sessions:
            figures, annotated, paths = outcomes[(mode, corner)]
            label = '%s %s' % (mode, corner)
            print('%s: %s' % (label, ', '.join('%s %.1f' % item for item in sorted(figures.items()))))
            for kind, side in (('max', 'setup'), ('min', 'hold'), ('latch', 'setup from a latch output')):
                if kind not in paths:
                    continue
                start, end, slack = paths[kind]
                print('%s: worst %s %+.1f ps from %s to %s' % (label, side, slack, start, end))
            if not annotated:
                print('%s: no parasitics at %s or %s, so the clock tree and wires are not timed' % (
                    label, args.top_spef.format(corner=corner), args.tile_spef.format(corner=corner)))
                misses.append('%s unannotated' % label)
            elif figures['tiles_annotated'] != args.tiles:
                misses.append('%s %d of %d tiles annotated' % (label, figures['tiles_annotated'], args.tiles))
            if figures.get('unannotated_drivers'):
                misses.append('%s %d drivers unannotated' % (label, figures['unannotated_drivers']))
            for key, side in (('setup_wns_ps', 'setup'), ('hold_wns_ps', 'hold')):
                if figures[key] < 0:
                    misses.append('%s %s %.1f' % (label, side, figures[key]))
            if figures['insertion_ps'] > args.insertion:
                misses.append('%s insertion %.1f' % (label, figures['insertion_ps']))
            if figures['skew_ps'] > args.skew:
                misses.append('%s skew %.1f' % (label, figures['skew_ps']))
            results.append('%s setup %.1f/%.1f hold %.1f/%.1f insertion %.1f skew %.1f' % (
                label, figures['setup_wns_ps'], figures['setup_tns_ps'], figures['hold_wns_ps'],
                figures['hold_tns_ps'], figures['insertion_ps'], figures['skew_ps']))
    except CannotRun as error:
        print('CHECK flat FAIL cannot run: %s' % error)
        return 1

    verdict = 'FAIL' if misses else 'PASS'
    print('CHECK flat %s %s (ps, WNS/TNS; limits insertion %.0f, skew %.0f)%s' % (
        verdict, '; '.join(results), args.insertion, args.skew,
        ''.join('\n  miss: ' + miss for miss in misses)))
    if args.must_fail:
        # A bad input passes only where the check fails on the miss that it was made to show.
        shown = [miss for miss in misses if args.must_fail in miss]
        print('CHECK flat-bad %s: %s' % ('PASS' if shown else 'FAIL',
              'the check failed on %s' % shown[0] if shown else 'no miss with "%s"' % args.must_fail))
        return 0 if shown else 1
    return 0 if not misses else 1


if __name__ == '__main__':
    sys.exit(main())
