"""Copies of the sources with one change written in, and the unit bench runs against them."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COPIED = ("rtl", "tests", "model")

# Unit bench runs, each from the root of a copy
BENCHES = {
    "control": ["tests/control/run_control.py", "--simulator", "verilator", "--seeds", "2"],
    "notch": ["tests/notch/run_notch.py", "--simulator", "verilator", "--work", "build/tests/notch"],
    "mbist": ["tests/test/run_test.py", "--simulator", "verilator", "--bench", "mbist", "--seeds", "2"],
    "allocator": ["tests/test/run_test.py", "--simulator", "verilator", "--bench", "allocator", "--seeds", "2"],
    "monitor": ["tests/monitor/run.py", "mbist", "--simulator", "verilator"],
    "tile": ["tests/tile/run_tile.py", "--simulator", "verilator", "--notches", "2",
             "--scenario", "owners", "--scenario", "resets", "--scenario", "seeds"],
}


def make_copy(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in COPIED:
        shutil.copytree(ROOT / name, folder / name, ignore=shutil.ignore_patterns("__pycache__"))


def replace_once(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"{path}: the text to change occurs {text.count(old)} times, not once")
    path.write_text(text.replace(old, new))


def run_bench(folder, bench):
    log = folder / f"{bench}.log"
    command = [sys.executable] + BENCHES[bench]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text(errors="replace")


def reference_run(work, bench):
    folder = work / f"rtl_{bench}"
    make_copy(folder)
    code, _ = run_bench(folder, bench)
    return bench, code == 0, folder / f"{bench}.log"
