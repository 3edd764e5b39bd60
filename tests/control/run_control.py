#!/usr/bin/env python3
"""Control unit test in Verilator and in the four-state simulator."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
HERE = os.path.join(ROOT, 'tests', 'control')
BUILD = os.path.join(ROOT, 'build', 'tests', 'control')
TOP = 'nbic_control_tb'
KIT_CELLS = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7',
                         'verilog', 'stdcell')


def lvt_cell_models():
    """The reset synchronizers use LVT kit cells, and the kit ships RVT models only, so they get a renamed copy."""
    os.makedirs(BUILD, exist_ok=True)
    out = os.path.join(BUILD, 'lvt_cells.v')
    with open(out, 'w') as target:
        for name in ('asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v'):
            with open(os.path.join(KIT_CELLS, name)) as source:
                target.write(source.read().replace('_ASAP7_75t_R ', '_ASAP7_75t_L '))
    return out


def sources():
    with open(os.path.join(HERE, 'control.f')) as handle:
        files = [os.path.join(ROOT, line.strip()) for line in handle if line.strip()]
    return [lvt_cell_models()] + files


def four_state_command():
    # The simulator's command line comes from the tool setup, so a missing setup fails the run.
    command = os.environ.get('FOUR_STATE_SIM', '').split()
    if not command:
        raise SystemExit('FOUR_STATE_SIM is not set, so the four-state runs cannot run')
    return command


def build_verilator():
    work = os.path.join(BUILD, 'verilator')
    os.makedirs(work, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '-j', '2', '--timescale', '1ps/1ps',
               '--top-module', TOP, '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-ZERODLY', '--Mdir', work,
               '-o', TOP] + sources()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print('\n'.join(result.stdout.splitlines()[-25:]))
        raise SystemExit('Verilator build of %s failed' % TOP)
    return os.path.join(work, TOP)


def run(simulator, seed, binary):
    if simulator == 'verilator':
        # Every register starts from a random value, so each seed is also a random start state.
        command = [binary, '+verilator+rand+reset+2', '+verilator+seed+%d' % seed, '+seed=%d' % seed]
    else:
        command = four_state_command() + ['--top', TOP] + sources() + ['+seed=%d' % seed]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    passed = result.returncode == 0 and 'CONTROL PASS' in result.stdout
    print('%-9s seed %-3d %s' % (simulator, seed, 'pass' if passed else 'FAIL'))
    if not passed:
        print('\n'.join(result.stdout.splitlines()[-25:]))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulator', choices=['verilator', 'fourstate', 'both'], default='both')
    parser.add_argument('--seeds', type=int, default=3)
    args = parser.parse_args()
    simulators = ['verilator', 'fourstate'] if args.simulator == 'both' else [args.simulator]
    binary = build_verilator() if 'verilator' in simulators else None
    outcomes = [run(simulator, seed, binary)
                for simulator in simulators
                for seed in range(1, args.seeds + 1)]
    failed = outcomes.count(False)
    print('control: %d passed, %d failed' % (len(outcomes) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
