#!/usr/bin/env python3
"""Places for spare groups: a greedy cover of the cells by disks of a given reach."""

import argparse
import sys

import numpy


def allowed(centres, areas, margin_x, margin_y):
    """Centres that lie inside one of the areas, with the margins to spare"""
    inside = numpy.zeros(len(centres), dtype=bool)
    for left, bottom, right, top in areas:
        inside |= ((centres[:, 0] >= left + margin_x) & (centres[:, 0] <= right - margin_x)
                   & (centres[:, 1] >= bottom + margin_y) & (centres[:, 1] <= top - margin_y))
    return inside


def cover(points, reach, areas, margins, given=(), step=1.0):
    """Centres such that every point lies within reach of one of them or of a given centre.

    The sweep runs west to east. The westmost uncovered point is taken first, and of the centres
    within reach of it that a group can take, the one that covers most uncovered points in a band of
    half the reach east of it wins, then the one that covers most of all, then the one further east.
    Scored by all points alone, the groups along the west edge each took a strip of a few microns of
    the edge and stood one above the other (35 groups for the tile's 20).
    """
    uncovered = numpy.ones(len(points), dtype=bool)
    for x, y in given:
        uncovered &= numpy.hypot(points[:, 0] - x, points[:, 1] - y) > reach
    offsets = numpy.arange(-reach, reach + step / 2, step)
    grid_x, grid_y = numpy.meshgrid(offsets, offsets)
    inside = numpy.hypot(grid_x, grid_y) <= reach
    candidates = numpy.stack([grid_x[inside], grid_y[inside]], axis=1)

    chosen = []
    while uncovered.any():
        left = points[uncovered]
        first = left[numpy.lexsort((left[:, 1], left[:, 0]))[0]]
        near = left[(numpy.abs(left[:, 0] - first[0]) <= 2 * reach) & (numpy.abs(left[:, 1] - first[1]) <= 2 * reach)]
        centres = first + candidates
        centres = centres[allowed(centres, areas, *margins)]
        if not len(centres):
            raise ValueError('no place for a group within reach of (%.1f, %.1f)' % tuple(first))
        within = numpy.hypot(near[None, :, 0] - centres[:, None, 0], near[None, :, 1] - centres[:, None, 1]) <= reach
        front = within[:, near[:, 0] <= first[0] + reach / 2].sum(axis=1)
        best = numpy.lexsort((centres[:, 0], within.sum(axis=1), front))[-1]
        centre = centres[best]
        chosen.append((float(centre[0]), float(centre[1])))
        uncovered &= numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]) > reach
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reach', type=float, required=True, help='um, for every cell')
    parser.add_argument('--control-reach', type=float, required=True, help='um, for control registers')
    parser.add_argument('--group', type=float, nargs=2, required=True, metavar=('WIDTH', 'HEIGHT'),
                        help='um')
    parser.add_argument('rows', help='lines of x y x y, the rows free of blocks')
    parser.add_argument('cells', help='lines of x y and the control region or -')
    parser.add_argument('output', help='lines of region x y')
    args = parser.parse_args()

    everything = []
    control = {}
    with open(args.cells) as cells:
        for line in cells:
            x, y, region = line.split()
            everything.append((float(x), float(y)))
            if region != '-':
                control.setdefault(region, []).append((float(x), float(y)))
    if not everything:
        print('spare_cover.py: no cells in %s' % args.cells, file=sys.stderr)
        return 1

    with open(args.rows) as rows:
        areas = [tuple(float(word) for word in line.split()) for line in rows]
    margins = (args.group[0] / 2, args.group[1] / 2)
    try:
        targets = [('grid', x, y) for x, y in cover(numpy.array(everything), args.reach, areas, margins)]
        for region in control:
            given = [(x, y) for _, x, y in targets]
            targets += [(region, x, y) for x, y in
                        cover(numpy.array(control[region]), args.control_reach, areas, margins, given)]
    except ValueError as error:
        print('spare_cover.py: %s' % error, file=sys.stderr)
        return 1

    with open(args.output, 'w') as output:
        for region, x, y in targets:
            output.write('%s %.3f %.3f\n' % (region, x, y))
    return 0


if __name__ == '__main__':
    sys.exit(main())
