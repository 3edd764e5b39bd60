#!/usr/bin/env python3
"""Spare cell groups of each level, read from its final DEF."""

import argparse
import collections
import os
import re
import sys

import numpy

import netlist

# Group mix, kind to master
MIX = {
    'inv1': 'INVx1_ASAP7_75t_L',
    'inv4': 'INVx4_ASAP7_75t_L',
    'buf2': 'BUFx2_ASAP7_75t_L',
    'buf4': 'BUFx4_ASAP7_75t_L',
    'nand2': 'NAND2x1_ASAP7_75t_L',
    'nand3': 'NAND3x1_ASAP7_75t_L',
    'nor2': 'NOR2x1_ASAP7_75t_L',
    'nor3': 'NOR3x1_ASAP7_75t_L',
    'aoi21': 'AOI21x1_ASAP7_75t_L',
    'oai21': 'OAI21x1_ASAP7_75t_L',
    'xnor2': 'XNOR2x1_ASAP7_75t_L',
    'sdff': 'SDFHx1_ASAP7_75t_L',
    'tielo': 'TIELOx1_ASAP7_75t_L',
}
FLOP_KIND = 'sdff'
TIE_KIND = 'tielo'

SPARE = re.compile(r'^spare_')
SPARE_NAME = re.compile(r'^spare_([a-z]+)_g(\d{3})_([a-z0-9]+)$')
TIE_CELL = re.compile(r'^TIE(LO|HI)')
SCAN_FLOP = re.compile(r'^SDFH')
LOCKUP = re.compile(r'^DLL')
# Repair drives long scan wires with buffers, clock inverters and hold cells too
SCAN_PASS = re.compile(r'^(BUF|INV|CKINV|HB)')
CLOCK_PASS = re.compile(r'^(BUF|INV|CKINV)')
INVERTER = re.compile(r'^(INV|CKINV)')
REGISTER = re.compile(r'^(DFF|SDF|ASYNC|DLL|DHL)')
SCAN_IN = re.compile(r'^scan_in\[(\d+)\]$')
ROTATED = ('E', 'W', 'FE', 'FW')
SHOWN = 3


class CannotRun(Exception):
    pass


class Misses:
    def __init__(self):
        self.found = collections.OrderedDict()

    def add(self, label, item):
        self.found.setdefault(label, []).append(item)

    def lines(self, level):
        found = []
        for label, items in self.found.items():
            more = ', ...' if len(items) > SHOWN else ''
            found.append('%s: %d %s (%s%s)' % (level, len(items), label, ', '.join(items[:SHOWN]), more))
        return found


class Layout:
    """Placement and connectivity of one level."""

    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        try:
            self.design = netlist.read_def(path)
        except (IndexError, ValueError) as error:
            raise CannotRun('%s does not parse: %s' % (path, error))
        for section, found in (('COMPONENTS', self.design.components), ('PINS', self.design.pins),
                               ('NETS', self.design.nets)):
            if section not in self.design.counts:
                raise CannotRun('%s has no %s section' % (path, section))
            if len(found) != self.design.counts[section]:
                raise CannotRun('%s: %d of the %d statements of %s were read' % (
                    path, len(found), self.design.counts[section], section))
        self.net_of = {}
        for net, connections in self.design.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def cell(self, instance):
        return self.design.components[instance][0]

    def macro(self, instance):
        cell = self.cell(instance)
        if cell not in self.macros:
            raise CannotRun('%s of %s is in no LEF' % (cell, instance))
        return self.macros[cell]

    def centre(self, instance):
        cell, status, location, orient = self.design.components[instance]
        if location is None:
            raise CannotRun('%s has no placement in %s' % (instance, self.path))
        macro = self.macro(instance)
        width, height = macro.width, macro.height
        if orient in ROTATED:
            width, height = height, width
        scale = float(self.design.units)
        return (location[0] / scale + width / 2.0, location[1] / scale + height / 2.0)

    def pins(self, instance, direction):
        return [pin for pin, way in self.macro(instance).pins.items() if way == direction]

    def connections(self, net):
        return self.design.nets.get(net, [])

    def drives(self, connection):
        instance, pin = connection
        if instance == 'PIN':
            return self.design.pins.get(pin, (None, None))[1] == 'INPUT'
        if instance not in self.design.components or self.cell(instance) not in self.macros:
            return False
        return self.macros[self.cell(instance)].pins.get(pin) == 'OUTPUT'

    def drivers(self, net):
        return [connection for connection in self.connections(net) if self.drives(connection)]


class Group:
    def __init__(self, number, region):
        self.number = number
        self.region = region
        self.cells = {}

    @property
    def name(self):
        return 'spare_%s_g%s' % (self.region, self.number)

    @property
    def tie_net(self):
        return self.name + '_tie'

    def complete(self, layout):
        return sorted(self.cells) == sorted(MIX) and all(
            layout.cell(instance) == MIX[kind] for kind, instance in self.cells.items())


# Groups and mix

def find_groups(layout, misses):
    groups = {}
    spares = []
    for instance in sorted(layout.design.components):
        if not SPARE.match(instance):
            continue
        spares.append(instance)
        match = SPARE_NAME.match(instance)
        if not match or match.group(3) not in MIX:
            misses.add('stray spare instances', instance)
            continue
        region, number, kind = match.groups()
        group = groups.setdefault(number, Group(number, region))
        if group.region != region:
            misses.add('stray spare instances', '%s in group %s of %s' % (instance, number, group.region))
            continue
        group.cells[kind] = instance
        if layout.cell(instance) != MIX[kind]:
            misses.add('spares of the wrong master', '%s is %s' % (instance, layout.cell(instance)))
    for number in sorted(groups):
        lacking = [kind for kind in MIX if kind not in groups[number].cells]
        if lacking:
            misses.add('incomplete groups', 'g%s lacks %s' % (number, ' '.join(lacking)))
    return groups, spares


# Ties and open outputs

def check_ties(layout, groups, misses):
    for number in sorted(groups):
        group = groups[number]
        tie = group.cells.get(TIE_KIND)
        if tie is not None:
            for pin in layout.pins(tie, 'OUTPUT'):
                if layout.net_of.get((tie, pin)) != group.tie_net:
                    misses.add('tie cells off their tie net', '%s/%s' % (tie, pin))
        for kind, instance in sorted(group.cells.items()):
            if kind == TIE_KIND:
                continue
            inputs = ['D'] if kind == FLOP_KIND else layout.pins(instance, 'INPUT')
            for pin in inputs:
                net = layout.net_of.get((instance, pin))
                tied = net is not None and any(
                    connection[0] != 'PIN' and TIE_CELL.match(layout.cell(connection[0]))
                    for connection in layout.drivers(net))
                if not tied:
                    misses.add('spare inputs off a tie net', '%s/%s on %s' % (instance, pin, net or 'no net'))
                elif net != group.tie_net:
                    misses.add('spare inputs on a tie net of another group', '%s/%s on %s' % (instance, pin, net))
            if kind == FLOP_KIND:
                continue
            for pin in layout.pins(instance, 'OUTPUT'):
                net = layout.net_of.get((instance, pin))
                others = [connection for connection in layout.connections(net) if connection != (instance, pin)]
                if others:
                    misses.add('spare outputs not open', '%s/%s on %s' % (instance, pin, net))


# Scan enable, chains and clocks

def check_scan_enable(layout, flops, port, misses):
    for instance in flops:
        net = layout.net_of.get((instance, 'SE'))
        inverted = False
        problem = None
        for _ in range(1000):
            if net is None:
                problem = 'on no net'
                break
            if ('PIN', port) in layout.connections(net):
                problem = 'inverted' if inverted else None
                break
            drivers = layout.drivers(net)
            if len(drivers) != 1 or drivers[0][0] == 'PIN':
                problem = 'net %s has no driver' % net if not drivers else 'net %s reaches %s' % (net, drivers[0][1])
                break
            name = drivers[0][0]
            if not SCAN_PASS.match(layout.cell(name)):
                problem = 'meets %s' % name
                break
            inverted ^= bool(INVERTER.match(layout.cell(name)))
            net = layout.net_of.get((name, 'A'))
        else:
            problem = 'loops'
        if problem:
            misses.add('spare scan enables off %s' % port, '%s %s' % (instance, problem))


class ChainBreak(Exception):
    pass


def scan_ends(layout, net):
    """Chain elements reached from a net through buffers, inverters, hold cells and lockup latches."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in layout.connections(current):
            if instance == 'PIN':
                if pin.startswith('scan_out['):
                    found.append(('port', pin, pin))
                continue
            if instance not in layout.design.components:
                continue
            cell = layout.cell(instance)
            if SCAN_FLOP.match(cell) and pin == 'SI':
                found.append(('flop', instance, pin))
            elif netlist.flavor(cell) is None and pin.startswith('scan_in['):
                found.append(('block', instance, pin))
            elif LOCKUP.match(cell) and pin == 'D':
                pending.append(layout.net_of.get((instance, 'Q')))
            elif SCAN_PASS.match(cell) and pin == 'A':
                pending.append(layout.net_of.get((instance, 'Y')))
    return found


def trace_chain(layout, index):
    """Scan flops of one chain in shift order; a block's own chain counts as one step."""
    flops = []
    net = layout.design.pins['scan_in[%d]' % index][0]
    visited = set()
    while True:
        ends = scan_ends(layout, net)
        if not ends:
            raise ChainBreak('chain %d stops at net %s' % (index, net))
        if len(ends) > 1:
            raise ChainBreak('chain %d forks at net %s' % (index, net))
        kind, name, pin = ends[0]
        if kind == 'port':
            if name != 'scan_out[%d]' % index:
                raise ChainBreak('chain %d ends on %s' % (index, name))
            return flops
        if (name, pin) in visited:
            raise ChainBreak('chain %d meets %s twice' % (index, name))
        visited.add((name, pin))
        if kind == 'flop':
            flops.append(name)
            net = layout.net_of.get((name, 'QN'))
        else:
            net = layout.net_of.get((name, 'scan_out' + pin[len('scan_in'):]))
        if net is None:
            raise ChainBreak('chain %d: %s drives nothing' % (index, name))


def check_chains(layout, flops, misses):
    chains = sorted(int(SCAN_IN.match(pin).group(1)) for pin in layout.design.pins if SCAN_IN.match(pin))
    on_chain = set()
    for index in chains:
        try:
            on_chain.update(trace_chain(layout, index))
        except ChainBreak as error:
            misses.add('broken scan chains', str(error))
    for instance in flops:
        if instance not in on_chain:
            misses.add('spare flops on no chain', instance)
    return len(chains)


def clock_net(layout, instance, ports, spares):
    """The first net back from a flop's clock pin that reaches a clock port, the output of a named clock
    source cell (a clock multiplexer) or another register's clock."""
    net = layout.net_of.get((instance, 'CLK'))
    seen = set()
    while True:
        if net is None:
            return None, 'CLK on no net'
        if net in seen:
            return None, 'clock loops at net %s' % net
        seen.add(net)
        for name, pin in layout.connections(net):
            if name == 'PIN' and pin in ports:
                return net, None
            if (pin == 'CLK' and name not in spares and name in layout.design.components
                    and REGISTER.match(layout.cell(name))):
                return net, None
        drivers = layout.drivers(net)
        if not drivers:
            return None, 'net %s has no driver' % net
        name, pin = drivers[0]
        if name == 'PIN':
            return None, 'net %s comes from port %s' % (net, pin)
        if len(drivers) == 1 and name in ports:
            return net, None
        if len(drivers) > 1 or not CLOCK_PASS.match(layout.cell(name)):
            return None, 'net %s comes from %s' % (net, name)
        net = layout.net_of.get((name, 'A'))


def check_clocks(layout, flops, ports, spares, misses):
    for instance in flops:
        net, problem = clock_net(layout, instance, ports, spares)
        if problem:
            misses.add('spare flops off a clock', '%s %s' % (instance, problem))


# Coverage

def standard_cells(layout, spares):
    names = []
    centres = []
    for instance, (cell, status, location, orient) in sorted(layout.design.components.items()):
        if instance in spares or not netlist.is_logic_cell(cell):
            continue
        names.append(instance)
        centres.append(layout.centre(instance))
    return names, numpy.array(centres, dtype=float).reshape(-1, 2)


def group_centres(layout, groups):
    return numpy.array([[layout.centre(group.cells[kind]) for kind in MIX] for group in groups],
                       dtype=float).reshape(-1, len(MIX), 2)


def reach_blocks(cells, members, size=2048):
    """Squared distance from each cell to the farthest member of each group, a block of cells at a time."""
    xs = members[:, :, 0][None]
    ys = members[:, :, 1][None]
    for start in range(0, len(cells), size):
        block = cells[start:start + size]
        dx = block[:, 0][:, None, None] - xs
        dy = block[:, 1][:, None, None] - ys
        yield start, (dx * dx + dy * dy).max(axis=2)


def coverage(cells, members):
    """Distance from each cell to its nearest group, and that group's index."""
    distance = numpy.empty(len(cells))
    nearest = numpy.empty(len(cells), dtype=int)
    for start, squared in reach_blocks(cells, members):
        stop = start + len(squared)
        nearest[start:stop] = squared.argmin(axis=1)
        distance[start:stop] = numpy.sqrt(squared.min(axis=1))
    return distance, nearest


# One level

class Result:
    def __init__(self, level):
        self.level = level
        self.misses = Misses()
        self.groups = {}
        self.spares = []
        self.complete = []
        self.standard = 0
        self.area = 0.0
        self.chains = 0
        self.farthest = None


def check_level(level, path, macros, reach, ports, scan_enable):
    result = Result(level)
    misses = result.misses
    layout = Layout(path, macros)
    missing = [port for port in ports if port not in layout.design.pins and port not in layout.design.components]
    if missing:
        raise CannotRun('%s has no clock port or cell %s' % (path, ', '.join(missing)))
    if scan_enable not in layout.design.pins:
        raise CannotRun('%s has no scan enable port %s' % (path, scan_enable))

    groups, spares = find_groups(layout, misses)
    if not spares:
        raise CannotRun('no spares in %s' % path)
    result.groups = groups
    result.spares = spares
    spare_set = set(spares)
    result.area = sum(layout.macro(instance).area for instance in spares)
    result.complete = [groups[number] for number in sorted(groups) if groups[number].complete(layout)]
    for instance in spares:
        layout.centre(instance)

    dangling = sorted(set(connection[0] for net in layout.design.nets.values() for connection in net
                          if connection[0] != 'PIN' and connection[0] not in layout.design.components))
    for instance in dangling:
        misses.add('missing components on nets', instance)

    check_ties(layout, groups, misses)
    flops = [group.cells[FLOP_KIND] for number, group in sorted(groups.items()) if FLOP_KIND in group.cells]
    check_scan_enable(layout, flops, scan_enable, misses)
    result.chains = check_chains(layout, flops, misses)
    check_clocks(layout, flops, set(ports), spare_set, misses)

    names, cells = standard_cells(layout, spare_set)
    result.standard = len(names) + len(spares)
    if not result.complete:
        misses.add('cells with no complete group', 'all %d' % len(names))
    elif names:
        distance, nearest = coverage(cells, group_centres(layout, result.complete))
        order = numpy.argsort(-distance, kind='stable')
        worst = order[0]
        result.farthest = (distance[worst], names[worst], result.complete[nearest[worst]])
        for index in order:
            if distance[index] <= reach:
                break
            misses.add('cells beyond %g um of a complete group' % reach, '%s %.1f um from g%s' % (
                names[index], distance[index], result.complete[nearest[index]].number))
    return result, layout


def report(result, layout):
    groups = result.groups
    spares = result.spares
    share = 100.0 * len(spares) / result.standard
    print('%s: %d spare groups (%d complete), %d spare cells, %.2f%% of %d standard cells, %.1f um2' % (
        result.level, len(groups), len(result.complete), len(spares), share, result.standard, result.area))

    # By kind
    print('  %-8s %-22s %6s %7s %8s' % ('kind', 'master', 'cells', 'share', 'um2'))
    for kind, master in MIX.items():
        members = [group.cells[kind] for group in groups.values() if kind in group.cells]
        area = sum(layout.macro(instance).area for instance in members)
        print('  %-8s %-22s %6d %6.3f%% %8.2f' % (
            kind, master, len(members), 100.0 * len(members) / result.standard, area))

    # By region
    print('  %-12s %6s %6s %7s %8s' % ('region', 'groups', 'cells', 'share', 'um2'))
    for region in sorted(set(group.region for group in groups.values())):
        members = [instance for group in groups.values() if group.region == region
                   for instance in group.cells.values()]
        area = sum(layout.macro(instance).area for instance in members)
        print('  %-12s %6d %6d %6.3f%% %8.2f' % (
            region, sum(group.region == region for group in groups.values()), len(members),
            100.0 * len(members) / result.standard, area))

    print('  %d scan chains traced' % result.chains)
    if result.farthest:
        distance, name, group = result.farthest
        print('  farthest cell %s, %.1f um from its nearest complete group g%s (%s)' % (
            name, distance, group.number, group.region))


def write_list(folder, result, layout):
    path = os.path.join(folder, 'spares-%s.txt' % result.level)
    with open(path, 'w') as handle:
        handle.write('# Spare groups of %s, generated by checks/spares.py from its %s (make spares-list): '
                     'group, region, centre x y, cells as kind=instance@x,y (cell centres, um)\n' % (
                         result.level, os.path.basename(layout.path)))
        for number in sorted(result.groups):
            group = result.groups[number]
            kinds = [kind for kind in MIX if kind in group.cells]
            centres = [layout.centre(group.cells[kind]) for kind in kinds]
            x = sum(centre[0] for centre in centres) / len(centres)
            y = sum(centre[1] for centre in centres) / len(centres)
            cells = ' '.join('%s=%s@%.3f,%.3f' % (kind, group.cells[kind], centre[0], centre[1])
                             for kind, centre in zip(kinds, centres))
            handle.write('%s %s %.3f %.3f %s\n' % (number, group.region, x, y, cells))
    print('wrote %s' % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reach', type=float, required=True,
                        help='largest distance in um from a cell to the farthest cell of its nearest group')
    parser.add_argument('--clock-ports', action='append', default=[], metavar='LEVEL=NAME,NAME',
                        help='clock ports of a level, and the cells whose outputs are clock roots')
    parser.add_argument('--scan-enable', default='scan_en', help='scan enable port')
    parser.add_argument('--list', metavar='DIR', help='also write each level\'s groups to DIR/spares-LEVEL.txt')
    parser.add_argument('--must-fail', default='',
                        help='a bad input: pass only where the check fails with this text among its misses')
    parser.add_argument('levels', nargs='+', metavar='LEVEL=DEF')
    args = parser.parse_args()

    results = []
    try:
        ports = {}
        for item in args.clock_ports:
            level, names = item.split('=', 1)
            ports[level] = [name for name in names.split(',') if name]
        macros = netlist.read_lef(netlist.kit_lefs(netlist.platform_dir()))
        for item in args.levels:
            level, path = item.split('=', 1)
            if not ports.get(level):
                raise CannotRun('no clock ports given for %s' % level)
            result, layout = check_level(level, path, macros, args.reach, ports[level], args.scan_enable)
            report(result, layout)
            if args.list:
                os.makedirs(args.list, exist_ok=True)
                write_list(args.list, result, layout)
            results.append(result)
    except (CannotRun, netlist.ReadError, KeyError, ValueError) as error:
        print('CHECK spares FAIL cannot run: %s' % error)
        return 1

    misses = [line for result in results for line in result.misses.lines(result.level)]
    for line in misses[:20]:
        print(line)
    if args.must_fail:
        # A bad input passes only where the check fails on the miss that it was made to show.
        shown = [line for line in misses if args.must_fail in line]
        print('CHECK spares-bad %s: %s' % ('PASS' if shown else 'FAIL',
              'the check failed on %s' % shown[0] if shown else 'no miss with "%s"' % args.must_fail))
        return 0 if shown else 1

    if misses:
        print('CHECK spares FAIL %s' % '; '.join(misses[:4]))
        return 1
    summary = []
    for result in results:
        distance = result.farthest[0] if result.farthest else 0.0
        summary.append('%s %d groups, %d cells (%.2f%% of standard cells, %.1f um2), farthest cell %.1f um' % (
            result.level, len(result.groups), len(result.spares), 100.0 * len(result.spares) / result.standard,
            result.area, distance))
    print('CHECK spares PASS %s (reach %g um)' % ('; '.join(summary), args.reach))
    return 0


if __name__ == '__main__':
    sys.exit(main())
