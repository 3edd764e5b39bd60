#!/usr/bin/env python3
"""Scan chains of both levels, traced in the netlists and shifted in the simulator."""

import argparse
import os
import re
import sys

import netlist
import simulate

SCAN_FLOP = re.compile(r'^SDFH')
LOCKUP = re.compile(r'^DLL')
# Repair also drives long scan wires with the kit's clock inverters (CKINVDC)
PASS_THROUGH = re.compile(r'^(BUF|HB|INV|CKINV)')
INVERTER = re.compile(r'^(INV|CKINV)')
CLOCK_GATE = re.compile(r'^ICG')
FLOP = re.compile(r'^(DFF|SDF|ASYNC)')


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inverted = False
        self.lockups = []
        self.missing_lockups = []
        self.spare_lockups = []
        self.elements = []


class Level:
    """One module's connectivity: who drives each net and who reads it."""

    def __init__(self, module, macros, blocks):
        self.module = module
        self.macros = macros
        self.blocks = blocks
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for bit in module.port_bits('input'):
            self.driver[bit] = ('PORT', bit)
        for bit in module.port_bits('output'):
            self.loads.setdefault(bit, []).append(('PORT', bit))
        for instance in module.instances:
            self.cells[instance.name] = instance.cell
            self.pins[instance.name] = instance.pins
            for pin, bits in instance.pins.items():
                direction = self.direction(instance.cell, pin, len(bits))
                for offset, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    index = len(bits) - 1 - offset
                    name = '%s[%d]' % (pin, index) if len(bits) > 1 or self.is_bus(instance.cell, pin) else pin
                    if direction == 'output':
                        self.driver[bit] = (instance.name, name)
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, name))

    def is_bus(self, cell, pin):
        return cell in self.blocks and pin in self.blocks[cell].ranges

    def direction(self, cell, pin, width):
        if cell in self.blocks:
            return self.blocks[cell].directions.get(pin, 'input')
        if cell not in self.macros:
            raise ChainError('cell %s is in no LEF' % cell)
        pins = self.macros[cell].pins
        direction = pins.get(pin) or pins.get(pin + '[0]')
        if direction is None:
            raise ChainError('%s has no pin %s' % (cell, pin))
        return direction.lower()

    def net(self, instance, pin):
        base, _, index = pin.partition('[')
        bits = self.pins[instance].get(base)
        if not bits:
            return None
        if index:
            return bits[len(bits) - 1 - int(index.rstrip(']'))]
        return bits[0]

    def clock_branch(self, instance, pin='CLK'):
        """The root of a register's clock, the nearest clock gate and the polarity, through buffers."""
        net = self.net(instance, pin)
        gate = ''
        inverted = False
        for _ in range(1000):
            if net is None or net.startswith("'"):
                return ('unclocked', gate, inverted)
            source = self.driver.get(net)
            if source is None:
                return ('undriven', gate, inverted)
            name, output = source
            if name == 'PORT':
                return (output, gate, inverted)
            cell = self.cells[name]
            if CLOCK_GATE.match(cell):
                gate = gate or name
                net = self.net(name, 'CLK')
            elif PASS_THROUGH.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.net(name, 'A')
            else:
                return (name, gate, inverted)
        raise ChainError('clock of %s loops' % instance)

    def scan_ends(self, net):
        """Scan loads reached from a net through buffers and inverters, with their polarity."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if name == 'PORT':
                    if pin.startswith('scan_out['):
                        found.append(('port', pin, pin, inverted))
                    continue
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == 'SI':
                    found.append(('flop', name, pin, inverted))
                elif LOCKUP.match(cell) and pin == 'D':
                    found.append(('lockup', name, pin, inverted))
                elif cell in self.blocks and pin.startswith('scan_in['):
                    found.append(('block', name, pin, inverted))
                elif PASS_THROUGH.match(cell) and pin == 'A':
                    output = self.net(name, 'Y')
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTER.match(cell))))
        return found


def trace(level, index, block_chains):
    chain = Chain(index)
    net = 'scan_in[%d]' % index
    visited = set()
    previous_branch = None
    lockup_branch = None
    for _ in range(1000000):
        ends = level.scan_ends(net)
        if not ends:
            raise ChainError('chain %d stops at net %s' % (index, net))
        if len(ends) > 1:
            raise ChainError('chain %d forks at net %s to %s' % (
                index, net, ', '.join(end[1] for end in ends[:3])))
        kind, name, pin, inverted = ends[0]
        chain.inverted ^= inverted
        if name in visited:
            raise ChainError('chain %d meets %s twice' % (index, name))
        visited.add(name)

        if kind == 'port':
            if name != 'scan_out[%d]' % index:
                raise ChainError('chain %d ends on %s' % (index, name))
            return chain
        if kind == 'lockup':
            chain.lockups.append(name)
            lockup_branch = level.clock_branch(name)
            chain.elements.append(name)
            net = level.net(name, 'Q')
            continue

        # The scan flop has only QN, so every flop inverts the chain
        if kind == 'flop':
            branch = level.clock_branch(name)
            chain.flops += 1
            chain.inverted ^= True
            chain.elements.append(name)
            net = level.net(name, 'QN')
        else:
            inner = block_chains[level.cells[name]][int(pin[len('scan_in['):-1])]
            branch = ('block', name, inner.index)
            chain.flops += inner.flops
            chain.inverted ^= inner.inverted
            chain.elements.append('%s/%s' % (name, pin))
            net = level.net(name, 'scan_out[%d]' % inner.index)

        # A lockup latch must sit where the branch changes, clocked from the launching side
        if previous_branch is not None:
            crossing = branch != previous_branch and branch[0] != 'block' and previous_branch[0] != 'block'
            if crossing and lockup_branch is None:
                chain.missing_lockups.append(name)
            elif lockup_branch is not None and lockup_branch != previous_branch:
                chain.missing_lockups.append(name)
            elif lockup_branch is not None and not crossing:
                chain.spare_lockups.append(name)
        previous_branch = branch
        lockup_branch = None
        if net is None:
            raise ChainError('chain %d: %s drives nothing' % (index, name))
    raise ChainError('chain %d does not end' % index)


def off_chain(level, chains, exempt):
    """Flops that no chain passes: scan flops are an error, plain flops must be exempt."""
    on_chain = set()
    for chain in chains:
        on_chain.update(chain.elements)
    stray = []
    for name, cell in level.cells.items():
        if not FLOP.match(cell) or name in on_chain:
            continue
        if SCAN_FLOP.match(cell) or not exempt.search(name):
            stray.append(name)
    return stray


def balance(chains):
    lengths = [chain.flops for chain in chains]
    mean = sum(lengths) / float(len(lengths))
    spread = max(abs(length - mean) for length in lengths) / mean * 100.0 if mean else 100.0
    return mean, spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--balance', type=float, required=True, help='largest departure from the mean length, percent')
    parser.add_argument('--tile-chains', type=int, required=True)
    parser.add_argument('--top-chains', type=int, required=True, help='chains of the top, tiles included')
    parser.add_argument('--own-chains', type=int, required=True, help='chains of the top\'s own registers')
    parser.add_argument('--exempt', required=True, help='flops that may stay off the chains (regular expression)')
    parser.add_argument('--work', required=True)
    parser.add_argument('--bench', required=True)
    parser.add_argument('--model', action='append', default=[], help='an SRAM model')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--structure-only', action='store_true')
    parser.add_argument('tile_netlist')
    parser.add_argument('top_netlist')
    args = parser.parse_args()

    exempt = re.compile(args.exempt)
    problems = []
    try:
        macros = netlist.read_lef(netlist.kit_lefs(netlist.platform_dir()))
        tile_module = netlist.read_verilog(args.tile_netlist).get('nbic_tile')
        top_module = netlist.read_verilog(args.top_netlist).get('nbic_top')
        if tile_module is None or top_module is None:
            raise ChainError('the netlists hold no nbic_tile or nbic_top')

        tile = Level(tile_module, macros, {})
        tile_chains = [trace(tile, index, {}) for index in range(args.tile_chains)]
        top = Level(top_module, macros, {'nbic_tile': tile_module})
        top_chains = [trace(top, index, {'nbic_tile': tile_chains}) for index in range(args.top_chains)]
        own_chains = top_chains[args.top_chains - args.own_chains:]

        for name, level, chains in (('nbic_tile', tile, tile_chains), ('nbic_top', top, own_chains)):
            mean, spread = balance(chains)
            lengths = ' '.join(str(chain.flops) for chain in chains)
            lockups = sum(len(chain.lockups) for chain in chains)
            print('%s: chains of %s flops, mean %.1f, %.1f%% off, %d lockup latches' % (
                name, lengths, mean, spread, lockups))
            if spread > args.balance:
                problems.append('%s chains %.1f%% off their mean' % (name, spread))
            for chain in chains:
                for flop in chain.missing_lockups:
                    problems.append('%s chain %d: no lockup latch before %s' % (name, chain.index, flop))
                if chain.spare_lockups:
                    print('%s chain %d: lockup latch with no change of branch before %s' % (
                        name, chain.index, ', '.join(chain.spare_lockups)))
            stray = off_chain(level, chains if level is tile else top_chains, exempt)
            for chain in chains:
                if chain.elements and 'first_stage' in chain.elements[-1]:
                    problems.append('%s chain %d ends on %s' % (name, chain.index, chain.elements[-1]))
            if stray:
                problems.append('%s: %d flops on no chain, such as %s' % (name, len(stray), stray[0]))
    except (netlist.ReadError, ChainError, KeyError, ValueError) as error:
        print('CHECK scan FAIL cannot run: %s' % error)
        return 1

    for problem in problems[:20]:
        print(problem)
    if args.structure_only:
        verdict = 'FAIL' if problems else 'PASS'
        print('CHECK scan %s structure of %d chains, %d problems' % (verdict, len(top_chains), len(problems)))
        return 1 if problems else 0

    # Shift through every chain at once
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    chain_file = os.path.join(work, 'chains.txt')
    with open(chain_file, 'w') as handle:
        for chain in top_chains:
            handle.write('%d %d\n' % (chain.flops, int(chain.inverted)))
    files = [os.path.abspath(path) for path in args.model + [args.tile_netlist, args.top_netlist, args.bench]]
    plusargs = ['+chains=' + chain_file, '+seed=%d' % args.seed]
    try:
        shifted, figure = simulate.run('scan', 'nbic_scan_tb', files, plusargs, work, 7200)
    except simulate.CannotRun as error:
        print('CHECK scan FAIL cannot run the shift: %s' % error)
        return 1

    passed = shifted and not problems
    summary = '%s; %d structural problems' % (figure, len(problems))
    print('CHECK scan %s %s' % ('PASS' if passed else 'FAIL', summary))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
