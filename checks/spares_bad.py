#!/usr/bin/env python3
"""Bad inputs for the spare cell check, made from a level's final DEF."""

import argparse
import re
import sys

import numpy

import netlist
import spares


def critical_group(layout, reach):
    """The complete group whose loss leaves some cell farthest from the rest, and that distance."""
    misses = spares.Misses()
    groups, found = spares.find_groups(layout, misses)
    if not found:
        raise spares.CannotRun('no spares in %s' % layout.path)
    complete = [groups[number] for number in sorted(groups) if groups[number].complete(layout)]
    if len(complete) < 2:
        raise spares.CannotRun('%s has fewer than two complete groups' % layout.path)
    names, cells = spares.standard_cells(layout, set(found))
    members = spares.group_centres(layout, complete)

    # Nearest and second nearest group of every cell
    first = numpy.empty(len(cells))
    second = numpy.empty(len(cells))
    nearest = numpy.empty(len(cells), dtype=int)
    for start, squared in spares.reach_blocks(cells, members):
        stop = start + len(squared)
        pair = numpy.argpartition(squared, 1, axis=1)[:, :2]
        values = numpy.take_along_axis(squared, pair, axis=1)
        closer = values[:, 0] <= values[:, 1]
        nearest[start:stop] = numpy.where(closer, pair[:, 0], pair[:, 1])
        first[start:stop] = values.min(axis=1)
        second[start:stop] = values.max(axis=1)

    losses = [numpy.sqrt(numpy.where(nearest == index, second, first).max()) for index in range(len(complete))]
    best = int(numpy.argmax(losses))
    return complete[best], losses[best]


def rewrite(source, target, instances, pins):
    """Copy a DEF without the given components and without the given pins, or any pin of those
    components, in its nets."""
    with netlist.open_text(source) as handle:
        lines = handle.read().split('\n')
    escaped = '|'.join(re.escape(name) for name in sorted(instances)) or '(?!)'
    dropped_pins = re.compile(r'\( (%s) \S+ \) ?' % escaped)
    single = [re.compile(r'\( %s %s \) ?' % (re.escape(name), re.escape(pin))) for name, pin in pins]
    output = []
    section = None
    skipping = False
    removed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ['COMPONENTS']:
            section = 'COMPONENTS'
            header = len(output)
            count = int(words[1])
        elif words[:2] == ['END', 'COMPONENTS']:
            output[header] = 'COMPONENTS %d ;' % (count - removed)
            section = None
        elif words[:1] == ['NETS']:
            section = 'NETS'
        elif words[:2] == ['END', 'NETS']:
            section = None
        elif section == 'COMPONENTS':
            if words[:1] == ['-']:
                skipping = netlist.def_name(words[1]) in instances
                removed += skipping
            if skipping:
                skipping = words[-1] != ';'
                continue
        elif section == 'NETS' and '(' in line:
            line = dropped_pins.sub('', line)
            for pattern in single:
                line = pattern.sub('', line)
        output.append(line)
    with open(target, 'w') as handle:
        handle.write('\n'.join(output))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('source')
    parser.add_argument('work')
    args = parser.parse_args()

    try:
        macros = netlist.read_lef(netlist.kit_lefs(netlist.platform_dir()))
        layout = spares.Layout(args.source, macros)
        group, distance = critical_group(layout, args.reach)
    except (spares.CannotRun, netlist.ReadError, KeyError, ValueError) as error:
        print('CHECK spares-bad FAIL cannot make the bad inputs: %s' % error)
        return 1

    # A group must be missed by coverage, so the group whose loss strands a cell farthest is taken out.
    if distance <= args.reach:
        print('CHECK spares-bad FAIL no single group leaves a cell beyond %g um when removed '
              '(at most %.1f um, without g%s)' % (args.reach, distance, group.number))
        return 1
    without = '%s/no_group.def' % args.work
    rewrite(args.source, without, set(group.cells.values()), [])
    print('%s: g%s (%s) removed, a cell is left %.1f um from the nearest group' % (
        without, group.number, group.region, distance))

    kind = next(kind for kind in spares.MIX if kind not in (spares.FLOP_KIND, spares.TIE_KIND))
    instance = group.cells[kind]
    pin = sorted(layout.pins(instance, 'INPUT'))[0]
    untied = '%s/untied.def' % args.work
    rewrite(args.source, untied, set(), [(instance, pin)])
    print('%s: %s/%s taken off %s' % (untied, instance, pin, group.tie_net))
    return 0


if __name__ == '__main__':
    sys.exit(main())
