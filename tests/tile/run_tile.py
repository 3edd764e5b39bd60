#!/usr/bin/env python3
"""Tile unit test: model-driven vectors, run in Verilator and in the four-state simulator."""

import argparse
import glob
import math
import os
import random
import subprocess
import sys
from collections import deque

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import tile as tile_model  # noqa: E402

BUILD = os.path.join(ROOT, 'build', 'tests', 'tile')
ICG_MODEL = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7',
                         'verilog', 'stdcell', 'asap7sc7p5t_SEQ_RVT_TT_220101.v')

TILE_CTRL = 0x01
TILE_STATUS = 0x02
SOFTWARE = 0
ALLOCATOR = 1


def notch_address(notch, word):
    return 0x10 + 8 * notch + word


def rtl_files():
    files = sorted(glob.glob(os.path.join(ROOT, 'rtl', 'tile', '*.sv')))
    files.append(os.path.join(ROOT, 'rtl', 'common', 'nbic_clock_gate.sv'))
    files.append(ICG_MODEL)
    return files


def section_factory():
    return tile_model.default_section


def four_state_command():
    """The four-state simulator's command line comes from the tool setup."""
    command = os.environ.get('FOUR_STATE_SIM', '').split()
    if not command:
        raise SystemExit('FOUR_STATE_SIM is not set, so the four-state runs cannot run')
    return command


def hex_field(value, digits):
    if value is None:
        return 'x' * digits
    return format(value, '0%dx' % digits)


class Vectors:
    """Runs the model cycle by cycle and records inputs and expected outputs."""

    def __init__(self, notches, seed):
        self.model = tile_model.Tile(notches, section_factory())
        self.notches = notches
        self.rng = random.Random(seed)
        self.lines = []
        self.bus = deque()
        self.bus_free = 0
        self.answers = deque()
        self.counts = {'refused': 0, 'gap_writes': 0, 'window_reads': 0, 'flushes': 0,
                       'loads': 0, 'depth_valid_reads': 0, 'deep_reads': 0, 'dropped': 0,
                       'pairs': 0}
        self.checking = False
        self.known = False
        self.read_log = []
        self.was_flushing = 0

    def request(self, write, address, requester, data=0, in_gap=False):
        self.bus.append((write, address, requester, data, in_gap))

    def write(self, address, data, requester=SOFTWARE, in_gap=False):
        self.request(1, address, requester, data, in_gap)

    def read(self, address, requester=SOFTWARE):
        self.request(0, address, requester)

    def cycle(self, din_valid, din, rst_n=1, gap_ahead=False):
        cycle = len(self.lines)
        req = None
        unit_rst_n = self.model.reset_pipe[-1]
        # Requests go on through a reset in mid-traffic, to be dropped, and wait while it drains.
        ready = not self.model.in_reset() or (self.checking and not rst_n)
        if ready and self.bus and cycle >= self.bus_free:
            write, address, requester, data, in_gap = self.bus[0]
            if not in_gap or (not din_valid and gap_ahead):
                self.bus.popleft()
                req = (write, address, requester, data)
                self.bus_free = cycle + 4 + self.rng.randrange(3)
                if in_gap:
                    self.counts['gap_writes'] += 1
        windows = [meter.windows for meter in self.model.meters]
        inputs = dict(rst_n=rst_n, din_valid=din_valid, din=din if din_valid else 0)
        if req:
            inputs.update(ctl_req=1, ctl_write=req[0], ctl_addr=(req[2] << 7) | req[1],
                          ctl_wdata=req[3] if req[0] else 0)
        out = self.model.step(**inputs)
        if out['ctl_ack'] and self.answers:
            self._answer(self.answers.popleft(), out['ctl_rdata'])
        if req:
            self.answers.append((req, cycle))
        for meter, before in zip(self.model.meters, windows):
            if meter.windows != before:
                self.read_log.append(('window', cycle))
        if not unit_rst_n:
            self.counts['dropped'] += len(self.answers)
            self.answers.clear()
        flags = (int(self.checking) << 3) | (int(self.known) << 2) | (rst_n << 1) | din_valid
        line = (hex_field(flags, 1)
                + hex_field(din if din_valid else None, 12)
                + hex_field(1 if req else 0, 1)
                + hex_field(req[0] if req else None, 1)
                + hex_field((req[2] << 7) | req[1] if req else None, 2)
                + hex_field(req[3] if req and req[0] else None, 8)
                + hex_field(out['dout_valid'], 1)
                + hex_field(out['dout'] if out['dout_valid'] else 0, 12)
                + hex_field(out['ctl_ack'], 1)
                + hex_field(out['ctl_rdata'], 8))
        self.lines.append(line)
        self.counts['pairs'] += out['dout_valid']
        if self.model.flush_q and not self.was_flushing:
            self.counts['flushes'] += 1
        self.was_flushing = self.model.flush_q
        self.counts['loads'] += sum(regs.load for regs in self.model.regs)

    def _answer(self, request, rdata):
        (write, address, requester, data), cycle = request
        if write and rdata == 1:
            self.counts['refused'] += 1
        if not write and address >= 0x10 and (address & 7) == 3:
            self.read_log.append(('depth', cycle + 1))
            if rdata != 0xFFFFFFFF:
                self.counts['depth_valid_reads'] += 1
                if (rdata >> 26) - ((rdata >> 10) & 0x3F) >= 5:
                    self.counts['deep_reads'] += 1

    def reset(self, length):
        for _ in range(length):
            self.cycle(0, 0, rst_n=0)
        if not self.checking:
            self.settle()
        self.checking = True
        self.known = True

    def settle(self):
        """Idle until the reset has passed the tile's own pipeline, after which no output is unknown."""
        while self.model.in_reset():
            self.cycle(0, 0, gap_ahead=True)

    def idle(self, length):
        for _ in range(length):
            self.cycle(0, 0, gap_ahead=True)

    def random_pair(self):
        return self.rng.getrandbits(48)

    def tone_pair(self, phase, step, amplitude):
        words = []
        for k in range(2):
            angle = phase + k * step
            i = int(round(amplitude * math.cos(angle)))
            q = int(round(amplitude * math.sin(angle)))
            words.append(((q & 0xFFF) << 12) | (i & 0xFFF))
        return (words[1] << 24) | words[0]

    def stream(self, pattern, source):
        for index, valid in enumerate(pattern):
            gap_ahead = index + 1 < len(pattern) and not pattern[index + 1]
            self.cycle(valid, source() if valid else 0, gap_ahead=gap_ahead)

    def stream_until_idle(self, source):
        while self.bus or self.answers:
            valid = int(self.rng.random() < 208 / 225)
            self.cycle(valid, source() if valid else 0, gap_ahead=not valid)

    def drain_bus(self):
        while self.bus or self.answers:
            self.cycle(0, 0, gap_ahead=True)

    def near_window_reads(self):
        windows = [cycle for kind, cycle in self.read_log if kind == 'window']
        reads = [cycle for kind, cycle in self.read_log if kind == 'depth']
        count = 0
        for read in reads:
            if any(abs(read - window) <= 2 for window in windows):
                count += 1
        return count


def frontend_pattern(rng, length, stop_chance=0.002):
    """208 valid cycles in 225 on average, with random stops of a few to a hundred cycles."""
    pattern = []
    while len(pattern) < length:
        if rng.random() < stop_chance:
            pattern.extend([0] * rng.choice([rng.randrange(1, 31), rng.randrange(31, 34),
                                             rng.randrange(34, 120)]))
        else:
            pattern.append(int(rng.random() < 208 / 225))
    return pattern[:length]


# scenarios

def scenario_passthrough(vectors):
    vectors.reset(16)
    vectors.read(0x00)
    vectors.read(TILE_STATUS)
    for notch in range(vectors.notches):
        vectors.read(notch_address(notch, 2))
    vectors.stream([1] * 3000, vectors.random_pair)
    vectors.stream(frontend_pattern(vectors.rng, 3000), vectors.random_pair)
    vectors.idle(200)
    vectors.drain_bus()


def scenario_seeds(vectors):
    vectors.reset(16)
    vectors.write(TILE_CTRL, 5)
    vectors.write(notch_address(0, 1), 0xF000)
    vectors.write(notch_address(0, 0), (0x0800 << 16) | (3 << 2) | 1, SOFTWARE)
    if vectors.notches > 1:
        vectors.write(notch_address(1, 0), (0x3000 << 16) | 1, ALLOCATOR)
    step = 2 * math.pi * 0x0800 / 65536
    phase = [0.0]

    def tone():
        phase[0] += 2 * step
        return vectors.tone_pair(phase[0], step, 900)

    for _ in range(3):
        for _ in range(100):
            for notch in range(vectors.notches):
                vectors.read(notch_address(notch, 2))
                vectors.read(notch_address(notch, 3), ALLOCATOR)
        vectors.stream(frontend_pattern(vectors.rng, 2500), tone)
        vectors.stream_until_idle(tone)
    vectors.write(notch_address(0, 0), (0x0900 << 16) | (3 << 2) | 1, SOFTWARE)
    vectors.write(notch_address(0, 0), (0x0900 << 16) | (5 << 2) | 3, SOFTWARE)
    if vectors.notches > 1:
        vectors.write(notch_address(1, 0), 0, ALLOCATOR)
    for _ in range(300):
        vectors.read(notch_address(0, 3))
        vectors.read(notch_address(0, 2))
    vectors.stream(frontend_pattern(vectors.rng, 3000), tone)
    vectors.stream_until_idle(tone)
    vectors.write(notch_address(0, 0), 0, SOFTWARE)
    for _ in range(100):
        vectors.read(notch_address(0, 3))
    vectors.stream([1] * 1000, tone)
    vectors.idle(100)
    vectors.drain_bus()


def scenario_frontend(vectors):
    vectors.reset(16)
    rng = vectors.rng
    for _ in range(12):
        pattern = frontend_pattern(rng, rng.randrange(500, 3000), stop_chance=0.004)
        for _ in range(40):
            choice = rng.random()
            notch = rng.randrange(vectors.notches)
            requester = rng.randrange(2)
            if choice < 0.3:
                freq = rng.choice([0x1000, 0x1100, 0xE000])
                data = (freq << 16) | (rng.randrange(16) << 2) | (rng.randrange(2) << 1) \
                    | int(rng.random() < 0.7)
                vectors.write(notch_address(notch, 0), data, requester, in_gap=rng.random() < 0.5)
            elif choice < 0.4:
                vectors.write(TILE_CTRL, rng.randrange(32), requester, in_gap=True)
            elif choice < 0.5:
                vectors.write(notch_address(notch, 1), rng.randrange(0xE000, 0x10000), requester,
                              in_gap=True)
            else:
                vectors.read(rng.choice([TILE_STATUS, notch_address(notch, 2),
                                         notch_address(notch, 3), notch_address(notch, 0)]),
                             requester)
        vectors.stream(pattern, vectors.random_pair)
        vectors.idle(rng.choice([5, 31, 32, 33, 60, 150]))
    vectors.drain_bus()


def scenario_owners(vectors):
    vectors.reset(16)
    rng = vectors.rng
    for _ in range(600):
        notch = rng.randrange(vectors.notches + 1) % 2
        requester = rng.randrange(2)
        word = rng.choice([0, 0, 0, 1, 2, 3])
        if word <= 1 and rng.random() < 0.8:
            freq = rng.choice([0x2000, 0x2040, 0x6000])
            data = (freq << 16) | (rng.randrange(16) << 2) | (rng.randrange(2) << 1) \
                | int(rng.random() < 0.6)
            if word == 1:
                data = rng.getrandbits(32)
            vectors.write(notch_address(notch, word), data, requester)
        else:
            vectors.read(notch_address(notch, word), requester)
    vectors.stream(frontend_pattern(vectors.rng, 8000), vectors.random_pair)
    vectors.drain_bus()


def scenario_depth(vectors):
    vectors.reset(16)
    rng = vectors.rng
    for window in (8, 4, 5):
        vectors.write(TILE_CTRL, window)
        if window == 8:
            vectors.write(notch_address(0, 0), (0x4000 << 16) | 1, ALLOCATOR)
        for _ in range(700):
            vectors.read(notch_address(rng.randrange(vectors.notches), 3), rng.randrange(2))
        vectors.stream([1] * 2500 + frontend_pattern(rng, 2500), vectors.random_pair)
    vectors.drain_bus()


def scenario_resets(vectors):
    rng = vectors.rng
    vectors.reset(16)
    for _ in range(8):
        vectors.write(notch_address(0, 0), (0x1800 << 16) | 1, rng.randrange(2))
        for _ in range(200):
            vectors.read(notch_address(rng.randrange(vectors.notches), rng.randrange(4)))
        vectors.stream(frontend_pattern(rng, rng.randrange(200, 900)), vectors.random_pair)
        vectors.reset(rng.choice([tile_model.RESET_CYCLES, tile_model.RESET_CYCLES + 3]))
        vectors.bus.clear()
        vectors.bus_free = 0
    vectors.stream(frontend_pattern(rng, 500), vectors.random_pair)
    vectors.idle(100)
    vectors.drain_bus()


def scenario_xprop(vectors):
    """Input valid low through reset and long after, with every idle input unknown."""
    for _ in range(tile_model.RESET_CYCLES):
        vectors.cycle(0, 0, rst_n=0)
    vectors.settle()
    vectors.known = True
    vectors.checking = True
    vectors.idle(200)
    vectors.read(TILE_STATUS)
    for notch in range(vectors.notches):
        vectors.read(notch_address(notch, 2))
        vectors.read(notch_address(notch, 3))
    vectors.idle(100)
    vectors.stream([1] * 40 + [0] * 100, vectors.random_pair)
    vectors.drain_bus()


SCENARIOS = {
    'passthrough': scenario_passthrough,
    'seeds': scenario_seeds,
    'frontend': scenario_frontend,
    'owners': scenario_owners,
    'depth': scenario_depth,
    'resets': scenario_resets,
    'xprop': scenario_xprop,
}

# what each scenario must have exercised
EXPECTED = {
    'seeds': ['loads', 'depth_valid_reads', 'deep_reads'],
    'frontend': ['flushes', 'gap_writes', 'refused', 'loads'],
    'owners': ['refused', 'loads'],
    'depth': ['window_reads', 'depth_valid_reads'],
    'resets': ['dropped', 'loads'],
}


def build_verilator(notches, files):
    work = os.path.join(BUILD, 'verilator_%d' % notches)
    os.makedirs(work, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '-j', '2', '--top-module', 'tb_tile',
               '-GNOTCHES=%d' % notches, '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-MULTIDRIVEN', '-Wno-TIMESCALEMOD', '--Mdir', work, '-o', 'tb_tile'] + files
    build = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        print(build.stdout[-4000:])
        raise SystemExit('Verilator build failed')
    return [os.path.join(work, 'tb_tile')]


def run(simulator, notches, name, seed, files):
    vectors = Vectors(notches, seed)
    SCENARIOS[name](vectors)
    os.makedirs(BUILD, exist_ok=True)
    path = os.path.join(BUILD, '%s_%d.hex' % (name, notches))
    with open(path, 'w') as handle:
        handle.write('\n'.join(vectors.lines) + '\n')
    counts = dict(vectors.counts, window_reads=vectors.near_window_reads())
    plusargs = ['+vectors=%s' % path, '+cycles=%d' % len(vectors.lines)]
    if simulator == 'verilator':
        command = build_verilator(notches, files) + plusargs
    else:
        command = four_state_command() + ['--top', 'tb_tile', '-GNOTCHES=%d' % notches] \
            + files + plusargs
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    passed = result.returncode == 0 and 'TILE PASS' in result.stdout
    missing = [key for key in EXPECTED.get(name, []) if counts[key] == 0]
    summary = ' '.join('%s=%d' % item for item in sorted(counts.items()))
    status = 'pass' if passed and not missing else 'FAIL'
    print('%-9s NOTCHES=%d %-11s %s %s' % (simulator, notches, name, status, summary))
    if not passed:
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        print('\n'.join(lines[-25:]))
    if missing:
        print('  not exercised: %s' % ', '.join(missing))
    return status == 'pass'


def run_sample_dist(simulator):
    files = [os.path.join(ROOT, 'rtl', 'top', 'nbic_sample_dist.sv'),
             os.path.join(ROOT, 'tests', 'tile', 'tb_sample_dist.sv')]
    if simulator == 'verilator':
        work = os.path.join(BUILD, 'verilator_sample_dist')
        os.makedirs(work, exist_ok=True)
        subprocess.run(['verilator', '--binary', '--timing', '-j', '2', '--top-module',
                        'tb_sample_dist', '-Wno-fatal', '-Wno-lint', '-Wno-style', '--Mdir', work,
                        '-o', 'tb_sample_dist'] + files, check=True, stdout=subprocess.DEVNULL)
        command = [os.path.join(work, 'tb_sample_dist')]
    else:
        command = four_state_command() + ['--top', 'tb_sample_dist'] + files
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    passed = result.returncode == 0 and 'SAMPLE DIST PASS' in result.stdout
    print('%-9s sample distribution %s' % (simulator, 'pass' if passed else 'FAIL'))
    if not passed:
        print('\n'.join(result.stdout.splitlines()[-25:]))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--simulator', choices=['verilator', 'fourstate', 'both'], default='both')
    parser.add_argument('--notches', type=int, choices=[1, 2], action='append')
    parser.add_argument('--scenario', choices=sorted(SCENARIOS), action='append')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    simulators = ['verilator', 'fourstate'] if args.simulator == 'both' else [args.simulator]
    files = rtl_files() + [os.path.join(ROOT, 'tests', 'tile', 'tb_tile.sv')]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        print('missing sources: %s' % ', '.join(missing))
        return 1
    failures = 0
    for simulator in simulators:
        if not args.scenario and not run_sample_dist(simulator):
            failures += 1
        for notches in args.notches or [2, 1]:
            for name in args.scenario or sorted(SCENARIOS):
                if not run(simulator, notches, name, args.seed, files):
                    failures += 1
    print('TILE UNIT %s' % ('PASS' if failures == 0 else 'FAIL (%d)' % failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
