#!/usr/bin/env python3
"""Sample streams of the monitor unit tests, one file of 48-bit words per chain slot."""

import argparse
import math
import pathlib
import random

PAIRS = 32768
FULL_SCALE = 2047

# Tones per slot as (bin, amplitude), plus uniform noise of the given peak
SIGNALS = {
    "mixed": [
        ([(40, 1024), (200.3, 200)], 100),
        ([(97, 1500), (12.5, 300)], 50),
    ],
    "tone": [
        ([(40, FULL_SCALE)], 0),
        ([(97, FULL_SCALE)], 0),
    ],
}


def clamp12(value):
    return max(-2048, min(2047, value))


def sample(tones, noise, n, rng):
    re = 0.0
    im = 0.0
    for frequency, amplitude in tones:
        angle = 2 * math.pi * frequency * n / 256
        re += amplitude * math.cos(angle)
        im += amplitude * math.sin(angle)
    if noise:
        re += rng.uniform(-noise, noise)
        im += rng.uniform(-noise, noise)
    return clamp12(math.floor(re + 0.5)), clamp12(math.floor(im + 0.5))


def pack(first, second):
    word = 0
    for index, value in enumerate((first[0], first[1], second[0], second[1])):
        word |= (value & 0xFFF) << (12 * index)
    return word


def write_streams(signal, seed, folder):
    rng = random.Random(seed)
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for slot, (tones, noise) in enumerate(SIGNALS[signal]):
        lines = []
        for pair in range(PAIRS):
            first = sample(tones, noise, 2 * pair, rng)
            second = sample(tones, noise, 2 * pair + 1, rng)
            lines.append(f"{pack(first, second):012x}")
        (folder / f"stream_{slot}.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signal", choices=sorted(SIGNALS))
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    write_streams(arguments.signal, arguments.seed, arguments.folder)
