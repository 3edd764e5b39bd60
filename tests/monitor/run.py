#!/usr/bin/env python3
"""Monitor unit tests: build the bench, run one scenario and check every bin against the model.

The four-state simulator's command line comes from FOUR_STATE_SIM (for example the
make include's `simulate` without its arguments); a run that cannot start fails.
"""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import monitor  # noqa: E402
import monitor_streams  # noqa: E402

SOURCES = [
    "rtl/common/nbic_clock_gate.sv",
    "tests/notch/icg_model.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeram7_256x32.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/top/nbic_capture_bank.sv",
    "rtl/top/nbic_bin_bank.sv",
    "rtl/top/nbic_delay_line.sv",
    "rtl/top/nbic_window_rom.sv",
    "rtl/top/nbic_twiddle_rom.sv",
    "rtl/top/nbic_capture_ctrl.sv",
    "rtl/top/nbic_polyphase.sv",
    "rtl/top/nbic_fft_first_stage.sv",
    "rtl/top/nbic_fft_stage.sv",
    "rtl/top/nbic_fft_twiddle.sv",
    "rtl/top/nbic_fft.sv",
    "rtl/top/nbic_bin_power.sv",
    "rtl/top/nbic_bin_accumulator.sv",
    "rtl/top/nbic_monitor_ctrl.sv",
    "rtl/top/nbic_monitor.sv",
    "tests/monitor/tb_monitor.sv",
]

SCENARIOS = {
    # Plain accumulation of four bursts, random gaps and stops
    "accumulate": ("mixed", dict(acc_log2=2, power_shift=4, accumulations=4)),
    # 0 dBFS tone, 2^5 bursts saturate at shift 0, then a new accumulation starts
    "tone": ("tone", dict(acc_log2=5, power_shift=0, accumulations=2, peak_bin=40)),
    # Reselect two bursts into an accumulation
    "reselect": ("mixed", dict(acc_log2=2, power_shift=2, accumulations=3, reselect_after=2)),
    # Slow reads under bin_hold span several bursts
    "hold": ("mixed", dict(acc_log2=1, power_shift=2, accumulations=4, read_gap=40)),
    # MBIST requests at random points, memories scribbled while held
    "mbist": ("mixed", dict(acc_log2=1, power_shift=2, accumulations=5, mbist=4)),
    # Short run for the four-state simulator
    "short": ("mixed", dict(acc_log2=0, power_shift=3, accumulations=2)),
}

SLOT_OF_CHAIN = {2: 0, 5: 1}


def build_and_run(scenario, simulator, seed, folder):
    signal, settings = SCENARIOS[scenario]
    monitor_streams.write_streams(signal, seed, folder)
    plusargs = [f"+{key}={value}" for key, value in settings.items()]
    plusargs += [f"+seed={seed}", "+log=monitor.log", "+max_cycles=400000"]
    sources = [str(ROOT / path) for path in SOURCES]
    if simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "tb_monitor", "--Mdir", "obj", "-o", "tb_monitor"] + sources
        run = [str(pathlib.Path(folder) / "obj" / "tb_monitor")] + plusargs
        subprocess.run(build, cwd=folder, check=True, stdout=subprocess.DEVNULL)
        result = subprocess.run(run, cwd=folder)
    else:
        command = os.environ.get("FOUR_STATE_SIM")
        if not command:
            raise SystemExit("FAIL: FOUR_STATE_SIM is not set, the four-state run cannot start")
        result = subprocess.run(shlex.split(command) + sources + ["--top", "tb_monitor", "--seed", str(seed)] + plusargs,
                                cwd=folder)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: simulation exited with {result.returncode}")


def stream_pairs(folder, slot):
    words = (pathlib.Path(folder) / f"stream_{slot}.hex").read_text().split()
    return [int(word, 16) for word in words]


def check(folder):
    lines = (pathlib.Path(folder) / "monitor.log").read_text().splitlines()
    failures = []
    bursts = []
    transforms = []
    restarts = []
    accumulations = []
    peaks = []
    acc_log2 = power_shift = None
    finished = False
    for line in lines:
        fields = line.split()
        kind = fields[0]
        if kind == "config":
            acc_log2, power_shift = int(fields[1]), int(fields[2])
        elif kind == "burst":
            bursts.append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif kind == "transform":
            transforms.append(int(fields[1]))
        elif kind == "restart":
            restarts.append(int(fields[1]))
        elif kind == "acc":
            accumulations.append((int(fields[1]), int(fields[2]), int(fields[3]), [int(v) for v in fields[4:]]))
        elif kind == "peak":
            peaks.append((int(fields[1]), int(fields[2])))
        elif kind == "error":
            failures.append(line)
        elif kind == "end":
            finished = True
    if not finished:
        failures.append("the bench did not finish")
    if acc_log2 is None or not accumulations:
        failures.append("no completed accumulation was read")
        return failures

    streams = {slot: stream_pairs(folder, slot) for slot in (0, 1)}
    bursts_per_accumulation = 1 << min(acc_log2, monitor.MAX_ACC_LOG2)

    def burst_of(transform_cycle):
        earlier = [burst for burst in bursts if burst[0] < transform_cycle]
        return earlier[-1] if earlier else None

    cache = {}

    def powers(burst):
        key = (burst[1], burst[2])
        if key not in cache:
            words = [streams[SLOT_OF_CHAIN[burst[2]]][(burst[1] + pair) % monitor_streams.PAIRS] for pair in range(1024)]
            cache[key] = monitor.burst_power(monitor.samples_from_words(words), power_shift)
        return cache[key]

    used = set()
    for cycle, count, chain, bins in accumulations:
        group = [t for t in transforms if t < cycle][-bursts_per_accumulation:]
        if len(group) < bursts_per_accumulation:
            failures.append(f"accumulation {count} has too few transforms")
            continue
        if any(group[0] < restart < cycle for restart in restarts):
            failures.append(f"accumulation {count} spans a restart")
        members = [burst_of(t) for t in group]
        if None in members or len(set(members)) != len(members):
            failures.append(f"accumulation {count} has a missing or repeated burst")
            continue
        if any(member[2] != chain for member in members):
            failures.append(f"accumulation {count} tagged chain {chain} holds another chain's burst")
        used.update(members)
        expected = None
        for member in members:
            values = powers(member)
            expected = values if expected is None else [min(monitor.SUM_LIMIT, s + v) for s, v in zip(expected, values)]
        mismatches = [b for b in range(monitor.BINS) if bins[b] != expected[b]]
        if mismatches:
            first = mismatches[0]
            failures.append(f"accumulation {count}: {len(mismatches)} bins differ, bin {first} is {bins[first]}, model {expected[first]}")
        else:
            peak = max(range(monitor.BINS), key=lambda b: bins[b])
            print(f"accumulation {count} chain {chain}: {bursts_per_accumulation} bursts match the model, peak bin {peak} = {bins[peak]}")

    # The peak bin's running sum never drops inside an accumulation
    if peaks:
        for cycle, count, chain, bins in accumulations:
            group = [t for t in transforms if t < cycle][-bursts_per_accumulation:]
            values = [value for when, value in peaks if group[0] < when < cycle]
            if len(values) != bursts_per_accumulation:
                failures.append(f"accumulation {count}: {len(values)} peak writes")
            elif any(later < earlier for earlier, later in zip(values, values[1:])):
                failures.append(f"accumulation {count}: peak bin dropped ({values})")
            else:
                print(f"accumulation {count}: peak running sum {values[0]} .. {values[-1]}, never drops")
        after = [value for when, value in peaks if when > accumulations[-1][0]]
        if after:
            print(f"first burst of the next accumulation writes {after[0]} without adding")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--folder", default=None)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder or ROOT / "build" / "tests" / "monitor" / f"{arguments.scenario}_{arguments.simulator}")
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "monitor.log"
    if log.exists():
        log.unlink()
    build_and_run(arguments.scenario, arguments.simulator, arguments.seed, folder)
    failures = check(folder)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"monitor {arguments.scenario} ({arguments.simulator}, seed {arguments.seed}): {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
