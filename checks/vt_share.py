#!/usr/bin/env python3
"""Share of SLVT cells at each level, from a netlist or a DEF."""

import argparse
import collections
import sys

import netlist


def count_flavors(path, level):
    counts = collections.Counter()
    if path.endswith('.def') or path.endswith('.def.gz'):
        design = netlist.read_def(path, nets=False)
        cells = [component[0] for component in design.components.values()]
    else:
        modules = netlist.read_verilog(path)
        if level not in modules:
            raise netlist.ReadError('%s holds no module %s' % (path, level))
        cells = [instance.cell for instance in modules[level].instances]
    for cell in cells:
        if netlist.is_logic_cell(cell):
            counts[netlist.flavor(cell)] += 1
    if not counts:
        raise netlist.ReadError('%s holds no kit cells' % path)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--limit', type=float, required=True, help='largest SLVT share in percent')
    parser.add_argument('levels', nargs='+', metavar='LEVEL=FILE')
    args = parser.parse_args()

    figures = []
    passed = True
    try:
        for item in args.levels:
            level, path = item.split('=', 1)
            counts = count_flavors(path, level)
            total = sum(counts.values())
            share = 100.0 * counts['SL'] / total
            passed = passed and share <= args.limit
            figures.append('%s %.1f%% of %d' % (level, share, total))
            print('%s: %d cells, SLVT %d, LVT %d, RVT %d' % (
                level, total, counts['SL'], counts['L'], counts['R']))
    except (netlist.ReadError, ValueError) as error:
        print('CHECK slvt FAIL cannot run: %s' % error)
        return 1

    verdict = 'PASS' if passed else 'FAIL'
    print('CHECK slvt %s %s (limit %.0f%%)' % (verdict, ', '.join(figures), args.limit))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
