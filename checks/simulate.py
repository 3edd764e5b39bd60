#!/usr/bin/env python3
"""Four-state simulation of a check's bench, judged by the bench's RESULT line."""

import argparse
import os
import re
import subprocess
import sys

import netlist

KIT_MODELS = ('asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
              'asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'empty.v')


class CannotRun(Exception):
    pass


def cell_models(work):
    """The kit ships RVT models only, so LVT and SLVT get renamed copies in the work folder."""
    source = os.path.join(netlist.platform_dir(), 'verilog', 'stdcell')
    text = ''
    for name in KIT_MODELS:
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            raise CannotRun('cell model %s is missing' % path)
        with open(path) as handle:
            text += handle.read() + '\n'
    files = []
    for flavor in ('R', 'L', 'SL'):
        path = os.path.join(work, 'cells_%s.v' % flavor)
        with open(path, 'w') as handle:
            handle.write(re.sub(r'_ASAP7_75t_R\b', '_ASAP7_75t_' + flavor, text))
        files.append(path)
    return files


def run(name, top, files, plusargs, work, timeout):
    """Runs the bench with the kit cell models and returns (passed, figure)."""
    os.makedirs(work, exist_ok=True)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CannotRun('%s is missing' % missing[0])
    simulator = os.environ.get('NETLIST_SIM', '').split()
    if not simulator:
        raise CannotRun('NETLIST_SIM is not set')
    command = simulator + ['--top', top] + cell_models(work) + files + plusargs
    log_path = os.path.join(work, name + '.log')
    with open(log_path, 'w') as log:
        log.write(' '.join(command) + '\n')
        log.flush()
        try:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                      cwd=work, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun('no end after %d s, see %s' % (timeout, log_path))
    with open(log_path) as log:
        lines = log.read().splitlines()
    results = [line for line in lines if line.startswith('RESULT ')]
    if not results:
        tail = ' | '.join(lines[-3:])
        raise CannotRun('no result (exit %d): %s' % (finished.returncode, tail))
    verdict, _, figure = results[-1][len('RESULT '):].partition(' ')
    if finished.returncode != 0 and verdict == 'PASS':
        return False, '%s, but the simulator exited %d' % (figure, finished.returncode)
    return verdict == 'PASS', figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True, help='check name')
    parser.add_argument('--top', required=True, help='bench module')
    parser.add_argument('--work', required=True, help='scratch folder outside the repository')
    parser.add_argument('--label', default='', help='what was simulated, for the result line')
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('--must-fail', metavar='TEXT',
                        help='a run on a bad input, which passes only if the bench fails with TEXT in its log')
    parser.add_argument('files', nargs='+', help='sources, then +plusargs')
    args = parser.parse_args()

    files = [os.path.abspath(item) for item in args.files if not item.startswith('+')]
    plusargs = [item for item in args.files if item.startswith('+')]
    label = args.label + ' ' if args.label else ''
    try:
        passed, figure = run(args.name, args.top, files, plusargs, os.path.abspath(args.work), args.timeout)
    except CannotRun as error:
        print('CHECK %s FAIL %scannot run: %s' % (args.name, label, error))
        return 1

    # A bad input must be flagged by the check itself, not by any other failure of the run
    if args.must_fail is not None:
        with open(os.path.join(os.path.abspath(args.work), args.name + '.log')) as log:
            output = log.read().splitlines()[1:]
        flagged = any(args.must_fail in line for line in output)
        if passed:
            figure = 'the bad input went unflagged: ' + figure
        elif not flagged:
            figure = 'failed without "%s": %s' % (args.must_fail, figure)
        else:
            figure = 'failed as it must: ' + figure
        passed = not passed and flagged

    print('CHECK %s %s %s%s' % (args.name, 'PASS' if passed else 'FAIL', label, figure))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
