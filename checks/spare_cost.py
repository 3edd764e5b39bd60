#!/usr/bin/env python3
"""Area, clock power and leakage of the spare groups, from each level's sign-off power run."""

import argparse
import gzip
import re
import sys

import netlist

SPARE = re.compile(r'^spare_[a-z]+_g\d{3}_([a-z0-9]+)$')


def clock_pin_capacitance(lib_path, cell):
    """The CLK pin's capacitance of a cell in fF"""
    opener = gzip.open if lib_path.endswith('.gz') else open
    inside = False
    in_pin = False
    with opener(lib_path, 'rt') as lib:
        for line in lib:
            if re.match(r'\s*cell\s*\(\s*%s\s*\)' % re.escape(cell), line):
                inside = True
            elif inside and re.match(r'\s*pin\s*\(\s*CLK\s*\)', line):
                in_pin = True
            elif in_pin:
                match = re.match(r'\s*capacitance\s*:\s*([0-9.eE+-]+)', line)
                if match:
                    return float(match.group(1))
    raise netlist.ReadError('no CLK capacitance of %s in %s' % (cell, lib_path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True, help='Liberty of the spare flop at the power corner')
    parser.add_argument('--flop', default='SDFHx1_ASAP7_75t_L')
    parser.add_argument('--voltage', type=float, required=True)
    parser.add_argument('--period-ns', type=float, required=True)
    parser.add_argument('levels', nargs='+', help='LEVEL=DEF,INSTANCES_TSV')
    args = parser.parse_args()

    try:
        lefs = netlist.kit_lefs(netlist.platform_dir())
        macros = netlist.read_lef(lefs)
        pin_ff = clock_pin_capacitance(args.lib, args.flop)
        results = []
        for item in args.levels:
            level, paths = item.split('=', 1)
            def_path, table_path = paths.split(',')
            design = netlist.read_def(def_path, nets=False)
            area = 0.0
            for name, (cell, status, location, orient) in design.components.items():
                if SPARE.match(name):
                    if cell not in macros:
                        raise netlist.ReadError('%s of %s is in no LEF' % (cell, name))
                    area += macros[cell].area
            totals = {'internal': 0.0, 'switching': 0.0, 'leakage': 0.0}
            level_total = 0.0
            flops = 0
            cells = 0
            with netlist.open_text(table_path) as table:
                header = table.readline().split()
                if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
                    raise netlist.ReadError('%s has an unknown header' % table_path)
                for line in table:
                    words = line.split()
                    if len(words) != 6:
                        raise netlist.ReadError('%s: unparsed line %r' % (table_path, line))
                    level_total += float(words[5])
                    match = SPARE.match(words[0])
                    if not match:
                        continue
                    cells += 1
                    flops += match.group(1) == 'sdff'
                    totals['internal'] += float(words[2])
                    totals['switching'] += float(words[3])
                    totals['leakage'] += float(words[4])
            if not cells:
                raise netlist.ReadError('no spare cells in %s' % table_path)
            # The flops' clock pins load their leaves, which the leaf buffers' switching power carries.
            pin_load_w = flops * pin_ff * 1e-15 * args.voltage ** 2 / (args.period_ns * 1e-9)
            results.append((level, cells, flops, area, totals, pin_load_w, level_total))
    except (netlist.ReadError, ValueError, IndexError, OSError) as error:
        print('spare_cost.py: cannot run: %s' % error)
        return 1

    for level, cells, flops, area, totals, pin_load_w, level_total in results:
        clock_uw = (totals['internal'] + pin_load_w) * 1e6
        print('%s: %d spare cells (%d flops), %.1f um2; clock power %.1f uW (flops %.1f uW, clock pins %.1f uW), '
              'leakage %.3f uW, spares %.2f%% of the %.2f mW of the level\'s own instance table'
              % (level, cells, flops, area, clock_uw, totals['internal'] * 1e6, pin_load_w * 1e6,
                 totals['leakage'] * 1e6, 100.0 * (clock_uw * 1e-6 + totals['switching'] + totals['leakage'])
                 / level_total, level_total * 1e3))
    return 0


if __name__ == '__main__':
    sys.exit(main())
