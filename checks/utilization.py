#!/usr/bin/env python3
"""Cell utilization of a level's core, from its final DEF."""

import argparse
import sys

import netlist


def utilization(path, macros, sites):
    design = netlist.read_def(path, nets=False)
    units = float(design.units)
    if not design.rows:
        raise netlist.ReadError('%s has no rows' % path)

    # Core box from the rows, as the layout reports it
    boxes = []
    for site, x, y, count, lines, step_x, step_y in design.rows:
        if site not in sites:
            raise netlist.ReadError('site %s is in no LEF' % site)
        width, height = sites[site]
        span_x = count * step_x / units if step_x else width
        boxes.append((x / units, y / units, x / units + span_x, y / units + lines * height))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    core_area = (right - left) * (top - bottom)

    # Fillers take no share
    cell_area = 0.0
    for name, (cell, status, location, orient) in design.components.items():
        if cell not in macros:
            raise netlist.ReadError('cell %s of %s is in no LEF' % (cell, name))
        macro = macros[cell]
        if macro.kind and macro.kind.startswith('CORE SPACER'):
            continue
        cell_area += macro.area
    return cell_area, core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--target', type=float, required=True, help='percent')
    parser.add_argument('--tolerance', type=float, required=True, help='percentage points either way')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('def_file')
    args = parser.parse_args()

    try:
        lefs = netlist.kit_lefs(netlist.platform_dir()) + args.lef
        macros = netlist.read_lef(lefs)
        sites = netlist.read_sites(lefs)
        cell_area, core_area = utilization(args.def_file, macros, sites)
    except (netlist.ReadError, ValueError, IndexError) as error:
        print('CHECK util FAIL cannot run: %s' % error)
        return 1

    percent = 100.0 * cell_area / core_area
    passed = abs(percent - args.target) <= args.tolerance
    print('cells %.1f um2 in a core of %.1f um2' % (cell_area, core_area))
    print('CHECK util %s %.1f%% (target %.0f%% +- %.0f)' % (
        'PASS' if passed else 'FAIL', percent, args.target, args.tolerance))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
