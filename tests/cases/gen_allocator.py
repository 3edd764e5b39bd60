#!/usr/bin/env python3
"""Random allocator rounds with the writes that the model expects, as a hex file for the unit bench."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import allocator  # noqa: E402

RECORD_WORDS = 274
MAX_ACTIONS = 3


def random_float_pair(rng, close, margin):
    power_in = rng.randrange(0x2000, 0x9000)
    if close:
        power_out = power_in - rng.randrange(0, max(1, margin << 4)) if rng.random() < 0.8 \
            else power_in + rng.randrange(0, 0x400)
    else:
        power_out = power_in - (margin << 4) - rng.randrange(0, 0x3000)
    power_out = max(0, min(0xFFFF, power_out))
    return power_in << 16 | power_out


def random_notch(rng, config, peaks):
    kind = rng.choice(["free", "free", "software", "ours", "ours", "ours"])
    if kind == "free":
        return allocator.Notch(status=rng.randrange(0, 0x10000) << 16, depth=allocator.DEPTH_INVALID)
    if peaks and rng.random() < 0.7:
        centre = rng.choice(peaks) + rng.randrange(-3, 4)
    else:
        centre = rng.randrange(256)
    frequency = (centre * 256 + rng.randrange(-128, 128)) % 65536
    owner = 2 if kind == "ours" else 0
    depth_kind = rng.choice(["invalid", "close", "deep", "deep", "edge"])
    if depth_kind == "invalid":
        depth = allocator.DEPTH_INVALID
    elif depth_kind == "edge":
        power_in = rng.randrange(0x4000, 0x9000)
        depth = power_in << 16 | power_in - (config.margin << 4) + rng.choice([0, 1])
    else:
        depth = random_float_pair(rng, depth_kind == "close", config.margin)
    return allocator.Notch(status=frequency << 16 | 0x8 | owner | 1, depth=depth)


def scenario(rng):
    config = allocator.Config(
        enable=True,
        track=rng.random() < 0.5,
        mu=rng.randrange(16),
        guard=rng.randrange(0, 7),
        retune=rng.randrange(0, 4),
        margin=rng.randrange(1, 256),
    )
    threshold = rng.randrange(1000, 1 << 20)
    peaks = [rng.randrange(256) for _ in range(rng.randrange(0, 4))]
    bins = [rng.randrange(0, threshold + 1) for _ in range(256)]
    for peak in peaks:
        bins[peak] = rng.randrange(threshold + 1, 1 << 32)
        if rng.random() < 0.3:
            bins[(peak + rng.choice([-2, -1, 1, 2])) % 256] = bins[peak]
    if rng.random() < 0.1:
        bins[rng.randrange(256)] = 0xFFFFFFFF
    tile_info = rng.choice([2, 2, 2, 2, 1, 0, 5])
    notches = [random_notch(rng, config, peaks) for _ in range(2)]
    chain = rng.randrange(8)
    refuse = rng.randrange(8) if rng.random() < 0.2 else 0
    freeze = rng.random() < 0.15
    return config, threshold, chain, tile_info, notches, refuse, freeze, bins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rounds", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    counters = allocator.Counters()
    lines = [f"{args.rounds:08x}"]
    for _ in range(args.rounds):
        config, threshold, chain, tile_info, notches, refuse, freeze, bins = scenario(rng)
        result = allocator.decide(config, threshold, tile_info, notches, bins)
        for index, (kind, _, _) in enumerate(result.actions):
            counters.count(kind, bool(refuse >> index & 1))
        status = counters.status(result.peak_bin, result.peak_found, chain)
        words = [config.word(), threshold, chain, tile_info,
                 notches[0].status, notches[0].depth, notches[1].status, notches[1].depth,
                 refuse, int(freeze), status, len(result.actions)]
        for slot in range(MAX_ACTIONS):
            if slot < len(result.actions):
                _, register, data = result.actions[slot]
                words += [chain << 8 | register, data]
            else:
                words += [0, 0]
        words += bins
        assert len(words) == RECORD_WORDS
        lines += [f"{word:08x}" for word in words]
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
