"""Reference model of the notch allocator's decisions for one round."""

from dataclasses import dataclass, field

BINS = 256
MAX_NOTCHES = 2
DEPTH_INVALID = 0xFFFFFFFF

TILE_INFO = 0x00
NOTCH_CTRL = 0x10
NOTCH_STATUS = 0x12
NOTCH_DEPTH = 0x13


@dataclass
class Config:
    enable: bool = False
    track: bool = True
    mu: int = 4
    guard: int = 4
    retune: int = 1
    margin: int = 64

    @classmethod
    def from_word(cls, word):
        return cls(
            enable=bool(word & 1),
            track=bool(word >> 1 & 1),
            mu=word >> 2 & 0xF,
            guard=word >> 6 & 0xF,
            retune=word >> 10 & 0x7,
            margin=word >> 13 & 0xFF,
        )

    def word(self):
        return (int(self.enable) | int(self.track) << 1 | self.mu << 2 | self.guard << 6
                | self.retune << 10 | self.margin << 13)


@dataclass
class Notch:
    status: int = 0
    depth: int = DEPTH_INVALID

    @property
    def enabled(self):
        return bool(self.status & 1)

    @property
    def ours(self):
        return bool(self.status >> 1 & 1)

    @property
    def bin(self):
        return ((self.status >> 16) + 128) >> 8 & 0xFF


@dataclass
class Round:
    actions: list = field(default_factory=list)
    peak_found: bool = False
    peak_bin: int = 0


def ring_distance(a, b):
    diff = (a - b) % BINS
    return min(diff, BINS - diff)


def ctrl_word(config, frequency_bin, enable=True):
    if not enable:
        return 0
    return (frequency_bin << 8) << 16 | config.mu << 2 | int(config.track) << 1 | 1


def powers_close(depth, margin):
    power_in = depth >> 16
    power_out = depth & 0xFFFF
    return power_in <= power_out or power_in - power_out < margin << 4


def decide(config, threshold, tile_info, notches, bins):
    """Writes of one round as (register, data) pairs, in issue order."""
    count = min(tile_info & 0xFF, MAX_NOTCHES)
    notches = notches[:count]
    result = Round()
    best_power = 0
    local = [None] * count

    # Peak search
    for k, power in enumerate(bins):
        if power <= threshold:
            continue
        hits = [n.enabled and ring_distance(k, n.bin) <= config.guard for n in notches]
        if not any(hits):
            if not result.peak_found or power > best_power:
                result.peak_found = True
                result.peak_bin = k
                best_power = power
        for index, hit in enumerate(hits):
            if hit and (local[index] is None or power > local[index][1]):
                local[index] = (k, power)

    # Release or retune own notches
    for index, notch in enumerate(notches):
        if not (notch.enabled and notch.ours):
            continue
        register = NOTCH_CTRL + 8 * index
        if notch.depth != DEPTH_INVALID and powers_close(notch.depth, config.margin):
            result.actions.append(("release", register, ctrl_word(config, 0, enable=False)))
        elif local[index] is not None and ring_distance(local[index][0], notch.bin) > config.retune:
            result.actions.append(("retune", register, ctrl_word(config, local[index][0])))

    # Seed the lowest free notch
    if result.peak_found:
        for index, notch in enumerate(notches):
            if not notch.enabled:
                register = NOTCH_CTRL + 8 * index
                result.actions.append(("seed", register, ctrl_word(config, result.peak_bin)))
                break
    return result


@dataclass
class Counters:
    seeds: int = 0
    retunes: int = 0
    releases: int = 0
    refusals: int = 0

    def count(self, kind, refused):
        if refused:
            self.refusals = (self.refusals + 1) % 16
        elif kind == "seed":
            self.seeds = (self.seeds + 1) % 16
        elif kind == "retune":
            self.retunes = (self.retunes + 1) % 16
        else:
            self.releases = (self.releases + 1) % 16

    def status(self, peak_bin, peak_found, chain):
        return (peak_bin << 24 | self.refusals << 20 | self.releases << 16 | self.retunes << 12
                | self.seeds << 8 | chain << 3 | int(peak_found) << 2)
