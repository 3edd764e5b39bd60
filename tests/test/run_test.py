#!/usr/bin/env python3
"""Unit tests of the test logic and the allocator, in Verilator and in the four-state simulator."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
BUILD = os.path.join(ROOT, 'build', 'tests', 'test')
HERE = os.path.join(ROOT, 'tests', 'test')
KIT_CELLS = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7',
                         'verilog', 'stdcell')

BENCHES = {
    'mbist': ('mbist_tb', 'mbist.f'),
    'allocator': ('allocator_tb', 'allocator.f'),
    'sync': ('sync_tb', 'sync.f'),
}


def four_state_command():
    """The four-state simulator's command line comes from the tool setup."""
    command = os.environ.get('FOUR_STATE_SIM', '').split()
    if not command:
        raise SystemExit('FOUR_STATE_SIM is not set, so the four-state runs cannot run')
    return command


def lvt_cell_models():
    """The kit ships RVT cell models only, so the LVT names get a renamed copy in the build folder."""
    out = os.path.join(BUILD, 'lvt_cells.v')
    with open(out, 'w') as target:
        for name in ('asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v'):
            with open(os.path.join(KIT_CELLS, name)) as source:
                target.write(source.read().replace('_ASAP7_75t_R ', '_ASAP7_75t_L '))
    return out


def sources(list_name):
    with open(os.path.join(HERE, list_name)) as handle:
        files = [os.path.join(ROOT, line.strip()) for line in handle if line.strip()]
    if any(name.endswith('nbic_reset_sync.sv') for name in files):
        files.insert(0, lvt_cell_models())
    return files


def allocator_rounds(seed, rounds):
    out = os.path.join(BUILD, 'allocator_rounds_%d.hex' % seed)
    subprocess.run([sys.executable, os.path.join(ROOT, 'tests', 'cases', 'gen_allocator.py'),
                    '--rounds', str(rounds), '--seed', str(seed), out], check=True)
    return out


def build_verilator(bench):
    top, list_name = BENCHES[bench]
    work = os.path.join(BUILD, 'verilator_' + bench)
    os.makedirs(work, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '-j', '2', '--top-module', top,
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTIDRIVEN', '--Mdir', work,
               '-o', top] + sources(list_name)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print('\n'.join(result.stdout.splitlines()[-25:]))
        raise SystemExit('Verilator build of %s failed' % bench)
    return os.path.join(work, top)


def failure_lines(text, first=20, last=25):
    """The first errors name the check that failed, and the last lines how the run ended."""
    lines = text.splitlines()
    if len(lines) <= first + last:
        return lines
    return lines[:first] + ['...'] + lines[-last:]


def run(bench, simulator, seed, rounds, binaries):
    top, list_name = BENCHES[bench]
    plusargs = ['+seed=%d' % seed]
    if bench == 'allocator':
        plusargs.append('+rounds=' + allocator_rounds(seed, rounds))
    if simulator == 'verilator':
        if bench not in binaries:
            binaries[bench] = build_verilator(bench)
        # Registers start from random values, so every run also starts the TAP from a random state.
        command = [binaries[bench], '+verilator+rand+reset+2', '+verilator+seed+%d' % seed] + plusargs
    else:
        command = four_state_command() + ['--top', top] + sources(list_name) + plusargs
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    passed = result.returncode == 0 and ('TEST PASS ' + top) in result.stdout
    print('%-9s %-9s seed %-3d %s' % (simulator, bench, seed, 'pass' if passed else 'FAIL'))
    for line in result.stdout.splitlines():
        if line.startswith('clock gates:'):
            print('  ' + line)
    if not passed:
        print('\n'.join(failure_lines(result.stdout)))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulator', choices=['verilator', 'fourstate', 'both'], default='both')
    parser.add_argument('--bench', choices=sorted(BENCHES), action='append')
    parser.add_argument('--seeds', type=int, default=3)
    parser.add_argument('--rounds', type=int, default=200)
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    simulators = ['verilator', 'fourstate'] if args.simulator == 'both' else [args.simulator]
    benches = args.bench or sorted(BENCHES)
    binaries = {}
    failures = 0
    for simulator in simulators:
        for bench in benches:
            for seed in range(1, args.seeds + 1):
                if not run(bench, simulator, seed, args.rounds, binaries):
                    failures += 1
    print('unit tests %s' % ('pass' if failures == 0 else 'FAIL (%d)' % failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
