#!/usr/bin/env python3
"""Channels between neighbouring tiles at the top, from the top and tile DEFs."""

import argparse
import sys

import netlist


def tile_row(top_def, tile_def, tile_cell):
    tile = netlist.read_def(tile_def, nets=False)
    if tile.die is None:
        raise netlist.ReadError('%s has no DIEAREA' % tile_def)
    units = float(tile.units)
    width = (tile.die[2] - tile.die[0]) / units
    height = (tile.die[3] - tile.die[1]) / units

    top = netlist.read_def(top_def, nets=False)
    placed = []
    for name, (cell, status, location, orient) in top.components.items():
        if cell != tile_cell:
            continue
        if location is None:
            raise netlist.ReadError('%s is not placed' % name)
        if orient in ('E', 'W', 'FE', 'FW'):
            raise netlist.ReadError('%s is turned (%s)' % (name, orient))
        placed.append((location[0] / float(top.units), location[1] / float(top.units), name))
    return sorted(placed), width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tiles', type=int, required=True, help='tile instances expected')
    parser.add_argument('--limit', type=float, required=True, help='widest channel in um')
    parser.add_argument('--tile-cell', default='nbic_tile')
    parser.add_argument('top_def')
    parser.add_argument('tile_def')
    args = parser.parse_args()

    try:
        placed, width, height = tile_row(args.top_def, args.tile_def, args.tile_cell)
    except (netlist.ReadError, ValueError, IndexError) as error:
        print('CHECK channels FAIL cannot run: %s' % error)
        return 1
    if len(placed) != args.tiles:
        print('CHECK channels FAIL %d tiles placed, %d expected' % (len(placed), args.tiles))
        return 1

    # Neighbours in the row, west to east
    channels = []
    problems = []
    for (x, y, name), (next_x, next_y, next_name) in zip(placed, placed[1:]):
        channel = next_x - (x + width)
        channels.append(channel)
        print('%s to %s: %.3f um' % (name, next_name, channel))
        if abs(next_y - y) > 0.001:
            problems.append('%s and %s are not in one row' % (name, next_name))
        if channel < 0:
            problems.append('%s overlaps %s' % (name, next_name))
        elif channel > args.limit:
            problems.append('%s to %s is %.3f um' % (name, next_name, channel))

    passed = not problems
    for problem in problems:
        print(problem)
    print('CHECK channels %s widest %.3f um, narrowest %.3f um (limit %.0f um, tile %.3f x %.3f um)' % (
        'PASS' if passed else 'FAIL', max(channels), min(channels), args.limit, width, height))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
