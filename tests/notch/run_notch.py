#!/usr/bin/env python3
"""Drive the notch model and RTL with one stimulus and compare them bit for bit.

The four-state simulator is taken from the environment variable
FOUR_STATE_SIM (the command that compiles and runs a file list with a top).
"""

import argparse
import math
import os
import random
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from notch import STEP_MAX, NotchSection, pack  # noqa: E402

SOURCES = [
    "tests/notch/icg_model.sv",
    "rtl/common/nbic_clock_gate.sv",
    "rtl/tile/nbic_trig_rom.sv",
    "rtl/tile/nbic_csa_tree.sv",
    "rtl/tile/nbic_booth_product.sv",
    "rtl/tile/nbic_cmul.sv",
    "rtl/tile/nbic_notch_zero.sv",
    "rtl/tile/nbic_notch_numerator.sv",
    "rtl/tile/nbic_notch_pole.sv",
    "rtl/tile/nbic_notch_coeff.sv",
    "rtl/tile/nbic_notch_radius.sv",
    "rtl/tile/nbic_notch_lookup.sv",
    "rtl/tile/nbic_notch_sequencer.sv",
    "rtl/tile/nbic_notch_track.sv",
    "rtl/tile/nbic_notch.sv",
    "tests/notch/tb_notch.sv",
]

RADIUS = 0xFD70


class Stimulus:
    """Builds cycle inputs, runs the model alongside and records vectors."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = NotchSection()
        self.lines = []
        self.phase = 0.0
        self.tone = 0x2400
        self.controls = {"load": 0, "load_enable": 0, "load_freq": 0, "load_radius": 0,
                         "track_enable": 0, "mu": 0}
        self.checked = False
        self.clamped = 0
        self.switches = 0
        self.track_loads = 0
        self.aborted_steps = [0] * 5

    def sample(self):
        self.phase += 2 * math.pi * self.tone / 65536
        noise = self.random.randint(-96, 96), self.random.randint(-96, 96)
        re = int(round(1400 * math.cos(self.phase))) + noise[0]
        im = int(round(1400 * math.sin(self.phase))) + noise[1]
        return max(-2048, min(2047, re)), max(-2048, min(2047, im))

    def cycle(self, rst_n=1, sample_en=None, flush=False, **controls):
        if sample_en is None:
            sample_en = self.random.random() < 0.9244
        if flush:
            sample_en, din_valid, din = 1, 0, 0
        elif sample_en:
            din_valid, din = 1, pack(self.sample(), self.sample())
        else:
            din_valid, din = 0, self.random.getrandbits(48)
        inputs = dict(self.controls, rst_n=rst_n, sample_en=int(sample_en), din=din, din_valid=din_valid)
        inputs.update(controls)
        next_set = [self.model.next_c] + list(self.model.next_a)
        in_flight = [self.model.address_valid, self.model.table_valid, self.model.unit_valid,
                     self.model.product_valid, self.model.scale_valid]
        outputs = self.model.step(inputs)
        if self.model.abort:
            self.aborted_steps = [count + valid for count, valid in zip(self.aborted_steps, in_flight)]
        if self.model.error >> inputs["mu"] > STEP_MAX or self.model.error >> inputs["mu"] < -STEP_MAX:
            self.clamped += int(self.model.stage_valid[4])
        self.switches += outputs["switch_out"]
        self.track_loads += int(self.model.track_load)
        word = (din | din_valid << 48 | inputs["sample_en"] << 49 | rst_n << 50 | inputs["load"] << 51
                | inputs["load_enable"] << 52 | inputs["track_enable"] << 53 | (inputs["mu"] & 15) << 54
                | (inputs["load_freq"] & 0xFFFF) << 58 | (inputs["load_radius"] & 0xFFFF) << 74)
        expected = (outputs["dout"] | outputs["dout_valid"] << 48 | outputs["busy"] << 49
                    | outputs["switch_out"] << 50 | outputs["freq_now"] << 51)
        word |= expected << 128 | int(self.checked) << 254
        for k, (re, im) in enumerate(next_set):
            word |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (256 + 32 * k)
        self.lines.append(word)
        if not rst_n:
            self.checked = True
        return outputs

    def run(self, count, **options):
        for _ in range(count):
            self.cycle(**options)

    def load(self, enable, freq, radius=RADIUS):
        self.cycle(load=1, load_enable=enable, load_freq=freq, load_radius=radius)

    def write(self, path):
        self.lines[-1] |= 1 << 255
        path.write_text("".join(f"{word:0128x}\n" for word in self.lines))


def build_stimulus(seed):
    stimulus = Stimulus(seed)
    pick = stimulus.random

    # Reset, then a released notch passing its input through gaps and flushes
    stimulus.run(20, rst_n=0)
    stimulus.run(300)
    stimulus.run(12, flush=True)
    stimulus.run(40, sample_en=0)

    # Seed off the tone, track at the largest step
    stimulus.controls.update(track_enable=1, mu=0)
    stimulus.load(1, stimulus.tone + 600)
    stimulus.run(3000)

    # A retune superseded before it switches
    stimulus.load(1, stimulus.tone - 900)
    stimulus.run(4)
    stimulus.load(1, stimulus.tone - 400, 0xFA00)
    stimulus.run(2000)

    # A retune accepted while the input stands still
    stimulus.run(30, sample_en=0)
    stimulus.load(1, stimulus.tone + 250)
    stimulus.run(60, sample_en=0)
    stimulus.run(1500)

    # The tone moves while the loop tracks at a smaller gain
    stimulus.controls.update(mu=3)
    stimulus.tone += 120
    stimulus.run(2500)

    # Tracking off for one to three cycles, which drops the open round and
    # aborts its lookup at any step, and a new round opens right after
    for _ in range(160):
        stimulus.run(pick.randint(4, 30))
        stimulus.run(pick.randint(1, 3), track_enable=0)

    # Loads at random cycles, tracking switched on and off
    for _ in range(12):
        stimulus.controls.update(mu=pick.randint(0, 6), track_enable=pick.randint(0, 1))
        stimulus.load(int(pick.random() < 0.8), (stimulus.tone + pick.randint(-800, 800)) & 0xFFFF,
                      pick.choice([RADIUS, 0xF000, 0xFF00]))
        stimulus.run(pick.randint(1, 120))
        if pick.random() < 0.3:
            stimulus.run(pick.randint(5, 40), flush=True)
    stimulus.controls.update(track_enable=1, mu=1)
    stimulus.run(1500)

    # Release, then a reset in mid-traffic and a seed right after it
    stimulus.load(0, 0)
    stimulus.run(400)
    stimulus.load(1, stimulus.tone)
    stimulus.run(40)
    stimulus.run(3, rst_n=0)
    stimulus.load(1, stimulus.tone + 100)
    stimulus.run(1500)
    stimulus.run(20, flush=True)
    return stimulus


def run(command, cwd, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    return result.returncode, text


def simulate(kind, work, vectors):
    sources = [str(ROOT / name) for name in SOURCES]
    if kind == "verilator":
        build = work / "verilator"
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "tb", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "--Mdir", str(build), "-o", "tb"] + sources
        code, text = run(command, work, work / "verilator_build.log")
        if code != 0:
            return False, text
        code, text = run([str(build / "tb"), f"+vectors={vectors}"], work, work / "verilator.log")
    else:
        simulator = os.environ.get("FOUR_STATE_SIM")
        if not simulator:
            return False, "FOUR_STATE_SIM is not set, so the four-state run cannot start"
        file_list = work / "files.f"
        file_list.write_text("".join(f"{name}\n" for name in sources))
        command = shlex.split(simulator) + ["-f", str(file_list), "--top", "tb", f"+vectors={vectors}"]
        code, text = run(command, work, work / "four_state.log")
    passed = code == 0 and "NOTCH UNIT PASS" in text
    return passed, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "four-state", "both"], default="both")
    parser.add_argument("--work", type=Path)
    args = parser.parse_args()

    work = args.work or Path(tempfile.mkdtemp(prefix="notch_unit_"))
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()
    stimulus = build_stimulus(args.seed)
    vectors = work / "vectors.hex"
    stimulus.write(vectors)
    print(f"{len(stimulus.lines)} cycles, {stimulus.switches} switches, {stimulus.track_loads} tracking loads, "
          f"{stimulus.clamped} clamped steps, final frequency word {stimulus.model.integrator >> 8:#06x} "
          f"against tone {stimulus.tone:#06x}")
    print(f"lookups aborted with a value in each step: {' '.join(map(str, stimulus.aborted_steps))}")
    if stimulus.clamped == 0 or stimulus.switches == 0 or stimulus.track_loads == 0 or 0 in stimulus.aborted_steps:
        print("stimulus misses a case")
        return 1

    kinds = ["verilator", "four-state"] if args.simulator == "both" else [args.simulator]
    failed = 0
    for kind in kinds:
        passed, text = simulate(kind, work, vectors)
        lines = text.splitlines()
        totals = [line for line in lines if "NOTCH UNIT" in line or "mismatches" in line]
        details = [line for line in lines if line not in totals and (line.startswith("cycle ") or "rror" in line)]
        print(f"{kind}: {'pass' if passed else 'FAIL'}")
        for line in details[:8] + totals:
            print(f"  {line}")
        failed += not passed
    print(f"{len(kinds) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
