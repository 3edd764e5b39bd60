#!/usr/bin/env python3
"""Flat timing of both levels at each corner: slack, insertion delay and skew of core_clk."""

import argparse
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


def run_corner(args, corner):
    environment = dict(os.environ)
    top_spef = args.top_spef.format(corner=corner)
    tile_spef = args.tile_spef.format(corner=corner)
    annotated = os.path.isfile(top_spef) and os.path.isfile(tile_spef)
    environment.update({
        'FLAT_CORNER': corner,
        'FLAT_LIB_DIR': args.lib_dir,
        'FLAT_TOP_NETLIST': os.path.abspath(args.top_netlist),
        'FLAT_TILE_NETLIST': os.path.abspath(args.tile_netlist),
        'FLAT_TOP_SPEF': os.path.abspath(top_spef) if annotated else '',
        'FLAT_TILE_SPEF': os.path.abspath(tile_spef) if annotated else '',
        'FLAT_SDC': args.sdc,
    })
    log_path = os.path.join(args.work, 'flat_%s.log' % corner)
    command = args.timer.split() + [os.path.join(os.path.dirname(os.path.abspath(__file__)), 'flat_timing.tcl')]
    with open(log_path, 'w') as log:
        try:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                      timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun('%s: no end after %d s' % (corner, args.timeout))
    with open(log_path) as log:
        lines = log.read().splitlines()
    if finished.returncode != 0:
        raise CannotRun('%s: the timer exited %d, see %s' % (corner, finished.returncode, log_path))

    figures = {}
    for line in lines:
        match = re.match(r'^figure (\S+) (\S+)$', line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if annotated and 'unannotated_drivers' not in figures:
        missing.append('unannotated_drivers')
    if missing:
        raise CannotRun('%s: no %s in %s' % (corner, missing[0], log_path))
    (earliest, latest), figures['skew_ps'] = latency(lines, 'core_clk')
    figures['insertion_ps'] = latest
    return figures, annotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--timer', required=True, help='timing command that runs a Tcl script')
    parser.add_argument('--lib-dir', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--tiles', type=int, required=True)
    parser.add_argument('--insertion', type=float, required=True, help='largest insertion delay in ps')
    parser.add_argument('--skew', type=float, required=True, help='largest skew in ps')
    parser.add_argument('--top-spef', required=True, help='path with {corner}')
    parser.add_argument('--tile-spef', required=True, help='path with {corner}')
    parser.add_argument('--work', required=True)
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('top_netlist')
    parser.add_argument('tile_netlist')
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    results = []
    passed = True
    try:
        for path in (args.top_netlist, args.tile_netlist, args.sdc):
            if not os.path.isfile(path):
                raise CannotRun('%s is missing' % path)
        for corner in args.corners:
            figures, annotated = run_corner(args, corner)
            print('%s: %s' % (corner, ', '.join('%s %.1f' % item for item in sorted(figures.items()))))
            if not annotated:
                print('%s: no parasitics at %s or %s, so the clock tree and wires are not timed' % (
                    corner, args.top_spef.format(corner=corner), args.tile_spef.format(corner=corner)))
            corner_passed = (annotated and figures['tiles_annotated'] == args.tiles
                             and figures.get('unannotated_drivers') == 0
                             and figures['setup_wns_ps'] >= 0 and figures['hold_wns_ps'] >= 0
                             and figures['insertion_ps'] <= args.insertion and figures['skew_ps'] <= args.skew)
            passed = passed and corner_passed
            if not annotated:
                coverage = ' unannotated'
            elif figures.get('unannotated_drivers'):
                coverage = ' with %d drivers unannotated' % figures['unannotated_drivers']
            else:
                coverage = ''
            results.append('%s setup %.1f/%.1f hold %.1f/%.1f insertion %.1f skew %.1f%s' % (
                corner, figures['setup_wns_ps'], figures['setup_tns_ps'], figures['hold_wns_ps'],
                figures['hold_tns_ps'], figures['insertion_ps'], figures['skew_ps'], coverage))
    except CannotRun as error:
        print('CHECK flat FAIL cannot run: %s' % error)
        return 1

    print('CHECK flat %s %s (ps, WNS/TNS; limits insertion %.0f, skew %.0f)' % (
        'PASS' if passed else 'FAIL', '; '.join(results), args.insertion, args.skew))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
