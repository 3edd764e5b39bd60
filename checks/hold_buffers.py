#!/usr/bin/env python3
"""Hold buffer area at each level, split by the nets they pad, from DEFs after hold repair."""

import argparse
import collections
import re
import sys

import netlist

KINDS = ('sram', 'boundary', 'scan', 'other')


class Layout:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def cell(self, instance):
        return self.design.components[instance][0]

    def is_output(self, connection):
        instance, pin = connection
        if instance == 'PIN':
            return self.design.pins.get(pin, (None, None))[1] == 'INPUT'
        cell = self.cell(instance)
        if cell not in self.macros:
            raise netlist.ReadError('cell %s of %s is in no LEF' % (cell, instance))
        direction = self.macros[cell].pins.get(pin)
        if direction is None:
            raise netlist.ReadError('%s has no pin %s in its LEF' % (cell, pin))
        return direction == 'OUTPUT'


def buffer_pins(layout, instance):
    """Input and output pin names of a one-input buffer or delay cell."""
    pins = layout.macros[layout.cell(instance)].pins
    inputs = [pin for pin, direction in pins.items() if direction == 'INPUT']
    outputs = [pin for pin, direction in pins.items() if direction == 'OUTPUT']
    if len(inputs) != 1 or len(outputs) != 1:
        raise netlist.ReadError('%s is no buffer' % instance)
    return inputs[0], outputs[0]


def leaves(layout, holds, instance):
    """What a hold buffer finally drives, through any hold buffers after it."""
    found = []
    pending = [instance]
    while pending:
        current = pending.pop()
        net = layout.net_of.get((current, buffer_pins(layout, current)[1]))
        if net is None:
            continue
        for connection in layout.design.nets[net]:
            if connection[0] == current or layout.is_output(connection):
                continue
            if connection[0] in holds:
                pending.append(connection[0])
            else:
                found.append(connection)
    return found


def root(layout, holds, instance):
    """The original driver ahead of a hold buffer and any hold buffers before it."""
    current = instance
    for _ in range(len(holds) + 1):
        net = layout.net_of.get((current, buffer_pins(layout, current)[0]))
        if net is None:
            return None
        drivers = [connection for connection in layout.design.nets[net]
                   if connection[0] != current and layout.is_output(connection)]
        if not drivers:
            return None
        if drivers[0][0] not in holds:
            return drivers[0]
        current = drivers[0][0]
    raise netlist.ReadError('hold buffers around %s form a loop' % instance)


def kind_of(layout, connections, scan_pins, sram_cells, block_cells):
    kinds = set()
    for instance, pin in connections:
        if instance == 'PIN':
            kinds.add('scan' if pin.startswith('scan_') else 'boundary')
            continue
        cell = layout.cell(instance)
        if (cell.split('_')[0], pin) in scan_pins:
            kinds.add('scan')
        elif cell in sram_cells:
            kinds.add('sram')
        elif cell in block_cells:
            kinds.add('boundary')
    for kind in KINDS:
        if kind in kinds:
            return kind
    return 'other'


def measure(path, macros, name_pattern, cell_pattern, blocks):
    """Hold buffer area by kind of net, and the cell area of the level."""
    sram_cells = {'fakeram_256x64', 'fakeram7_256x32', 'fakeregfile_64x64'}
    # The scan flop's SI and the lockup latch's D carry scan data only
    scan_pins = {('SDFHx1', 'SI'), ('SDFHx2', 'SI'), ('SDFHx3', 'SI'), ('SDFHx4', 'SI'),
                 ('DLLx1', 'D'), ('DLLx2', 'D'), ('DLLx3', 'D')}

    layout = Layout(netlist.read_def(path), macros)
    cell_area = 0.0
    holds = set()
    for instance, (cell, status, location, orient) in layout.design.components.items():
        if not netlist.is_logic_cell(cell):
            continue
        cell_area += macros[cell].area
        if name_pattern.match(instance) or cell_pattern.match(cell):
            holds.add(instance)
    if cell_area == 0:
        raise netlist.ReadError('%s holds no kit cells' % path)

    area = collections.Counter()
    count = collections.Counter()
    for instance in holds:
        ends = leaves(layout, holds, instance)
        start = root(layout, holds, instance)
        if start is not None:
            ends.append(start)
        kind = kind_of(layout, ends, scan_pins, sram_cells, blocks)
        area[kind] += macros[layout.cell(instance)].area
        count[kind] += 1
    return area, count, cell_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--limit', type=float, required=True, help='largest share of cell area in percent')
    parser.add_argument('--name', default=r'^hold\d+$', help='instance names that hold repair gives')
    parser.add_argument('--cells', default=r'^HB\d', help='delay cells counted as hold buffers')
    parser.add_argument('--block', action='append', default=[], help='hardened block cell')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('levels', nargs='+', metavar='LEVEL=DEF')
    args = parser.parse_args()

    name_pattern = re.compile(args.name)
    cell_pattern = re.compile(args.cells)
    results = []
    passed = True
    try:
        macros = netlist.read_lef(netlist.kit_lefs(netlist.platform_dir()) + args.lef)
        for item in args.levels:
            level, path = item.split('=', 1)
            area, count, cell_area = measure(path, macros, name_pattern, cell_pattern, set(args.block))
            print('%s: %d hold buffers, %.1f um2 of %.1f um2 of cells' % (
                level, sum(count.values()), sum(area.values()), cell_area))
            print('%-10s %8s %10s %8s' % ('nets', 'buffers', 'um2', 'share'))
            for kind in KINDS:
                print('%-10s %8d %10.1f %7.2f%%' % (kind, count[kind], area[kind], 100.0 * area[kind] / cell_area))
            share = 100.0 * sum(area.values()) / cell_area
            passed = passed and share < args.limit
            split = ' '.join('%s %.2f' % (kind, 100.0 * area[kind] / cell_area) for kind in KINDS)
            results.append('%s %.2f%% (%s)' % (level, share, split))
    except (netlist.ReadError, KeyError, ValueError) as error:
        print('CHECK holdbuf FAIL cannot run: %s' % error)
        return 1

    print('CHECK holdbuf %s %s of cell area (limit %.0f%%)' % (
        'PASS' if passed else 'FAIL', ', '.join(results), args.limit))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
