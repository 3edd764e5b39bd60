#!/usr/bin/env python3
"""Unknown control outputs after reset, on the RTL and on the synthesized netlist."""

import argparse
import os
import sys

import simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', required=True)
    parser.add_argument('--bench', nargs='+', required=True, help='bench sources')
    parser.add_argument('--rtl', nargs='+', required=True, help='RTL sources with the SRAM models')
    parser.add_argument('--netlist', nargs='+', required=True, help='netlists with the SRAM models')
    args = parser.parse_args()

    results = []
    passed = True
    for label, design in (('rtl', args.rtl), ('netlist', args.netlist)):
        files = [os.path.abspath(path) for path in design + args.bench]
        work = os.path.join(os.path.abspath(args.work), label)
        try:
            run_passed, figure = simulate.run('xprop', 'nbic_xprop_tb', files, [], work, 3600)
        except simulate.CannotRun as error:
            run_passed, figure = False, 'cannot run: %s' % error
        passed = passed and run_passed
        results.append('%s %s' % (label, figure))

    print('CHECK xprop %s %s' % ('PASS' if passed else 'FAIL', '; '.join(results)))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
