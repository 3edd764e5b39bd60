#!/usr/bin/env python3
"""Register and clock power by register group, before and after clock gating."""

import argparse
import collections
import concurrent.futures
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

LEVELS = ("nbic_tile", "nbic_top")
SIDES = ("before", "after")
HERE = Path(__file__).resolve().parent
POWER_SCRIPT = HERE / "register_power.tcl"

# Groups by unit and function
# A pattern matches the register name without bit indices or cell suffix, and the first match wins.
TILE_GROUPS = [
    (r"g_section\.u_notch\.u_coeff\.(zero|first|second|third|pole)_(re|im)", "notch", "coefficient sets in use"),
    (r"g_section\.u_notch\.u_coeff\.next_", "notch", "next coefficient set"),
    (r"g_section\.u_notch\.u_zero\.", "notch", "zero section datapath"),
    (r"g_section\.u_notch\.u_first\.", "notch", "numerator stage 1 datapath"),
    (r"g_section\.u_notch\.u_second\.", "notch", "numerator stage 2 datapath"),
    (r"g_section\.u_notch\.u_third\.", "notch", "numerator stage 3 datapath"),
    (r"g_section\.u_notch\.u_pole\.", "notch", "pole recursion datapath"),
    (r"g_section\.u_notch\.(dout|track_pair|valid_line|marker_line|pair_new)$", "notch",
     "section output and pipeline tags"),
    (r"g_section\.u_notch\.u_track\.", "notch", "tracking loop state"),
    (r"g_section\.u_notch\.u_lookup\.", "notch", "coefficient lookup"),
    (r"g_section\.u_notch\.u_radius\.", "notch", "radius powers"),
    (r"g_section\.u_notch\.u_sequencer\.", "notch", "load sequencer"),
    (r"g_power\.u_power\.", "meters", "pair power"),
    (r"g_meter\.u_meter\.", "meters", "power meter state"),
    (r"u_regs\.u_float_(in|out)\.", "control", "depth float conversion"),
    (r"u_regs\.", "control", "register file and control port"),
    (r"(din_q|din_valid_q)$", "shell", "input pair register"),
    (r"(dout|dout_valid)$", "shell", "output pair register"),
    (r"(idle_count|in_flight|flush_q)$", "shell", "idle flush control"),
    (r"\w+_rst_n$", "shell", "reset copies"),
    (r"scan_lockup_\w+$", "test", "scan lockup latches"),
]

TOP_GROUPS = [
    (r"u_monitor\.u_fft\.u_stage[1-7]\.line_(re|im)$", "monitor", "FFT delay-line registers"),
    (r"u_monitor\.u_fft\.u_stage0\.", "monitor", "FFT first stage"),
    (r"u_monitor\.u_fft\.u_stage[1-7]\.", "monitor", "FFT butterflies"),
    (r"u_monitor\.u_fft\.u_twiddle\d\.", "monitor", "FFT twiddle multipliers"),
    (r"u_monitor\.u_fft\.", "monitor", "FFT control"),
    (r"u_monitor\.u_polyphase\.(sample|transport)_[iq]$", "monitor", "polyphase sample transport"),
    (r"u_monitor\.u_polyphase\.(coefficient_(high|low)|rom_index)$", "monitor", "polyphase window coefficients"),
    (r"u_monitor\.u_polyphase\.(high|low|held|scaled|point)_", "monitor", "polyphase multiply-add"),
    (r"u_monitor\.u_polyphase\.", "monitor", "polyphase control"),
    (r"u_monitor\.u_power\.", "monitor", "bin power"),
    (r"u_monitor\.u_accumulator\.", "monitor", "bin accumulator"),
    (r"u_monitor\.u_capture\.", "monitor", "capture control"),
    (r"u_monitor\.u_ctrl\.", "monitor", "monitor control"),
    (r"g_capture\.u_bank\.", "monitor", "capture bank read registers"),
    (r"g_bin\.u_bank\.", "monitor", "bin bank read registers"),
    (r"u_delay_line\.", "monitor", "delay line read register"),
    (r"u_bin_arbiter\.", "monitor", "bin read arbiter"),
    (r"u_allocator\.(issue_count|return_count|stage\d_\w+|search_tail|peak_\w+|local_(found|bin|power|took))$",
     "allocator", "allocator peak search"),
    (r"u_allocator\.(depth_valid\w*|gap_low|power_(in|out)_high|power_gap|carrier_gone|local_(offset|far)"
     r"|notch_(release|retune)|write_\w+)$", "allocator", "allocator decision terms"),
    (r"u_allocator\.", "allocator", "allocator sequencer and notch records"),
    (r"u_sample_dist\.(tile_din|tile_din_valid)$", "samples", "sample input registers"),
    (r"u_sample_dist\.(level\d_\w+|sel_\w+|select\d)$", "samples", "chain selection tree"),
    (r"u_sample_dist\.", "samples", "sample distribution resets"),
    (r"g_tile\.u_bus_stage\.", "control", "tile bus stages"),
    (r"u_tile_arbiter\.", "control", "tile arbiter"),
    (r"u_regfile\.", "control", "top register file"),
    (r"u_ahb_slave\.", "control", "AHB slave"),
    (r"u_bridge_ahb\.", "control", "bridge, fabric side"),
    (r"u_bridge_core\.", "control", "bridge, core side"),
    (r"u_(core|fabric)_reset_sync\.", "control", "reset synchronizers"),
    (r"u_mbist_ctrl\.", "test", "MBIST controller and March engines"),
    (r"u_tap\.", "test", "TAP"),
    (r"scan_lockup_\w+$", "test", "scan lockup latches"),
]

GROUPS = {"nbic_tile": TILE_GROUPS, "nbic_top": TOP_GROUPS}
TITLES = {"nbic_tile": "Tile", "nbic_top": "Top"}

# Clock pin of each kind of clock cell
# The fabric clock mux takes its functional clock on A1, the only branch that the workload runs.
CLOCK_INPUT = {"BUF": "A", "INV": "A", "ICG": "CLK", "AO22": "A1"}
CLOCK_OUTPUTS = ("Y", "GCLK")

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
TILE_NOTE = re.compile(r"each nbic_tile counts with the ([0-9.]+) mW of its own run")

OPENSTA_FILES = ("layout/final.odb", "parasitics/TT.spef", "power/ports.sdc", "activity/activity.tcl")
RUN_FILES = ("report.json", "power/instances.tsv", "power/clocks.log", "power/ports.sdc", "activity/activity.tcl",
             "layout/final.v", "layout/final.odb", "parasitics/TT.spef")


class Failure(Exception):
    pass


def register_name(instance):
    return re.sub(r"\[\d+\]", "", instance.split("$")[0])


def word_name(instance):
    return re.sub(r"\[\d+\]$", "", instance.split("$")[0])


def classify(level, instance):
    name = register_name(instance)
    for pattern, unit, group in GROUPS[level]:
        if re.match(pattern, name):
            return unit, group
    return None


# Run folder readers

def check_run(run):
    missing = [name for name in RUN_FILES if not (run / name).is_file()]
    if missing:
        raise Failure(f"{run}: missing {', '.join(missing)}")


def read_clocks_log(path):
    sequential, clock_cells, periods = [], [], {}
    finished = False
    for line in path.read_text().splitlines():
        fields = line.split(" ", 2)
        if fields[0] == "GROUP" and fields[1] == "sequential":
            sequential.append(fields[2])
        elif fields[0] == "GROUP" and fields[1] == "clock":
            clock_cells.append(fields[2])
        elif fields[0] == "CLOCK":
            source, period = line.split()[1:3]
            periods[source] = float(period)
        elif line.startswith("SCRIPT FINISHED"):
            finished = True
    if not finished or not sequential or not periods:
        raise Failure(f"{path}: incomplete")
    return sequential, clock_cells, periods


def read_power_table(path):
    with path.open() as handle:
        return {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}


def total_power(row):
    return sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))


def read_activity(path, instances):
    activity = {}
    with path.open() as handle:
        for line in handle:
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if not instance:
                instance, pin = pin, ""
            if instance in instances:
                activity[instance, pin] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    text = path.read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(connections)}
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


def clock_input(cell):
    for prefix, pin in CLOCK_INPUT.items():
        if cell.startswith(prefix):
            return pin
    raise Failure(f"no clock input known for cell {cell}")


def clock_kind(cell):
    if cell.startswith(("BUF", "INV")):
        return "buffer"
    if cell.startswith("ICG"):
        return "gate"
    return "other"


# OpenSTA run

def input_tag(run, kit):
    """Name for the inputs that OpenSTA reads, so that runs with the same files share one table."""
    inputs = [run / name for name in OPENSTA_FILES] + sorted(run.glob("power/macro*.lib"))
    files = {str(path.resolve()): [path.stat().st_size, path.stat().st_mtime_ns] for path in inputs}
    stamp = json.dumps({"kit": kit, "script": hashlib.sha256(POWER_SCRIPT.read_bytes()).hexdigest(), "files": files},
                       sort_keys=True)
    return hashlib.sha256(stamp.encode()).hexdigest()[:16]


def register_power(run, work, kit, threads, timeout):
    work.mkdir(parents=True, exist_ok=True)
    table = work / "registers.tsv"
    done = work / "done"
    if table.is_file() and done.is_file():
        return table, "reused"
    log = work / "registers.log"
    environment = dict(os.environ, POWER_RUN=str(run), POWER_TABLE=str(table), KIT_LIBS=kit)
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(POWER_SCRIPT)]
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{run}: OpenSTA ran past {timeout} s, see {log}")
    lines = log.read_text().splitlines()
    if result.returncode != 0 or not any(line.startswith("REGISTERS ") for line in lines) or not table.is_file():
        raise Failure(f"{run}: OpenSTA failed (exit {result.returncode}), see {log}")
    if any(line.startswith(("Error", "[ERROR")) for line in lines):
        raise Failure(f"{run}: OpenSTA reported an error, see {log}")
    done.touch()
    return table, "run"


# Analysis of one run

def build_clock_tree(netlist, clock_cells, sinks):
    """Sink counts by label below every clock cell, and the root net and nearest gate of every sink."""
    driver = {}
    for name in clock_cells:
        for pin in CLOCK_OUTPUTS:
            if pin in netlist[name][1]:
                driver[netlist[name][1][pin]] = name
    parent = {}
    for name in clock_cells:
        cell, pins = netlist[name]
        parent[name] = driver.get(pins.get(clock_input(cell)))

    below = collections.defaultdict(collections.Counter)
    root, gate = {}, {}
    for (instance, pin), label in sinks.items():
        net = netlist[instance][1][pin]
        cell = driver.get(net)
        root[instance, pin] = net
        gate[instance, pin] = None
        while cell is not None:
            below[cell][label] += 1
            cell_type, cell_pins = netlist[cell]
            if gate[instance, pin] is None and cell_type.startswith("ICG"):
                gate[instance, pin] = cell
            root[instance, pin] = cell_pins[clock_input(cell_type)]
            cell = parent[cell]
    return below, root, gate


def analyse(level, run, registers_table):
    sequential, clock_cells, periods = read_clocks_log(run / "power/clocks.log")
    power = read_power_table(run / "power/instances.tsv")
    registers = [name for name in sequential if KIT_CELL.search(power[name]["cell"])]
    register_set = set(registers)
    macros = [name for name in sequential if name not in register_set]
    macro_set = set(macros)

    netlist = read_netlist(run / "layout/final.v")
    absent = [name for name in sequential + clock_cells if name not in netlist]
    if absent:
        raise Failure(f"{run}: {len(absent)} cells missing from final.v, first {absent[0]}")
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]

    labels = {}
    unmatched = []
    for name in registers:
        labels[name] = classify(level, name)
        if labels[name] is None:
            unmatched.append(name)
    if unmatched:
        words = sorted({register_name(name) for name in unmatched})
        raise Failure(f"{run}: {len(unmatched)} registers match no group of {level}: {', '.join(words[:8])}")

    # Clock sinks
    clock_nets = {netlist[name][1][pin] for name in clock_cells for pin in CLOCK_OUTPUTS if pin in netlist[name][1]}
    sinks = {(name, "CLK"): labels[name] for name in registers}
    for name in macros:
        cell, pins = netlist[name]
        label = ("macro", "tile clock inputs" if cell == "nbic_tile" else "SRAM clock inputs")
        for pin, net in pins.items():
            if net in clock_nets:
                sinks[name, pin] = label
    below, root, gate = build_clock_tree(netlist, clock_cells, sinks)
    gates = [name for name in clock_cells if netlist[name][0].startswith("ICG")]
    activity = read_activity(run / "activity/activity.tcl", register_set | set(gates))

    # Our OpenSTA table against the sign-off table
    ours = read_power_table(registers_table)
    if set(ours) != register_set:
        extra = sorted(set(ours) ^ register_set)
        raise Failure(f"{run}: OpenSTA and clocks.log differ on {len(extra)} registers, first {extra[0]}")
    for name in registers:
        for key in ("internal_w", "switching_w", "leakage_w"):
            ours_value, signoff_value = float(ours[name][key]), float(power[name][key])
            if not math.isclose(ours_value, signoff_value, rel_tol=1e-6, abs_tol=1e-15):
                raise Failure(f"{run}: {name} {key} is {ours_value:.6g} W in OpenSTA, {signoff_value:.6g} W in sign-off")

    # Flops
    flops = []
    for name in registers:
        domain = root[name, "CLK"]
        if domain not in periods:
            raise Failure(f"{run}: {name} is clocked from {domain}, which clocks.log gives no period")
        period = periods[domain]
        q_pin = "QN" if (name, "QN") in activity else "Q"
        if (name, q_pin) not in activity or (name, "CLK") not in activity:
            raise Failure(f"{run}: no activity for {name}")
        flops.append({
            "instance": name,
            "word": word_name(name),
            "unit": labels[name][0],
            "group": labels[name][1],
            "cell": power[name]["cell"],
            "domain": domain,
            "gate": gate[name, "CLK"] or "",
            "load": activity[name, q_pin][0] * period,
            "clock_active": activity[name, "CLK"][0] * period / 2,
            "power": total_power(power[name]),
            "clock_only": float(ours[name]["clock_internal_w"]),
        })

    # Clock power shared by sinks
    shared = collections.Counter()
    kinds = collections.Counter()
    kind_power = collections.Counter()
    for name in clock_cells:
        cell_power = total_power(power[name])
        kind = clock_kind(netlist[name][0])
        kinds[kind] += 1
        kind_power[kind] += cell_power
        counts = below[name]
        sink_count = sum(counts.values())
        if sink_count == 0:
            shared["unreached", "clock cells that reach no sink"] += cell_power
            continue
        for label, count in counts.items():
            shared[label] += cell_power * count / sink_count

    # Groups
    groups = collections.OrderedDict(((unit, group), []) for pattern, unit, group in GROUPS[level])
    for flop in flops:
        groups[flop["unit"], flop["group"]].append(flop)
    rows = collections.OrderedDict()
    for (unit, group), members in groups.items():
        count = len(members)
        free = [flop for flop in members if not flop["gate"]]
        rows[unit, group] = {
            "unit": unit,
            "group": group,
            "flops": count,
            "gated": count - len(free),
            "load_share": sum(flop["load"] for flop in members) / count if count else 0.0,
            "flop_mw": 1e3 * sum(flop["power"] for flop in members),
            "clock_mw": 1e3 * shared[unit, group],
            "clock_only_mw": 1e3 * sum(flop["clock_only"] for flop in members),
            "free_flops": len(free),
            "free_load_share": sum(flop["load"] for flop in free) / len(free) if free else 0.0,
            "free_clock_only_mw": 1e3 * sum(flop["clock_only"] for flop in free),
            "domains": " ".join(sorted({flop["domain"] for flop in members})),
        }
    for label in sorted(shared):
        if label[0] in ("macro", "unreached"):
            rows[label] = {"unit": label[0], "group": label[1], "flops": 0, "gated": 0, "clock_mw": 1e3 * shared[label]}

    # Gates
    gate_rows = []
    for name in gates:
        clock_rate = activity.get((name, "CLK"), (0.0, 0.0))[0]
        if (name, "GCLK") not in activity or clock_rate == 0:
            raise Failure(f"{run}: no activity for clock gate {name}")
        behind = [flop for flop in flops if flop["gate"] == name]
        gate_rows.append({
            "gate": name,
            "flops": len(behind),
            "macro_pins": sum(1 for key, value in gate.items() if value == name and key[0] in macro_set),
            "open": activity[name, "GCLK"][0] / clock_rate,
            "power_uw": 1e6 * total_power(power[name]),
            "groups": collections.Counter(flop["group"] for flop in behind).most_common(),
        })

    # Split of the cell table
    categories = collections.Counter()
    clock_set = set(clock_cells)
    for name, row in power.items():
        if name in register_set:
            category = "sequential"
        elif name in clock_set:
            category = "clock"
        elif name in macro_set:
            category = "macros"
        else:
            category = "combinational"
        categories[category] += total_power(row)

    tiles = sum(1 for name in macros if power[name]["cell"] == "nbic_tile")
    counted_tile_mw = None
    if tiles:
        notes = [TILE_NOTE.search(note) for note in report["checks"]["power"].get("notes", [])]
        notes = [note for note in notes if note]
        if not notes:
            raise Failure(f"{run}: report.json does not say at what power the tiles were counted")
        counted_tile_mw = float(notes[0].group(1))

    totals = {
        "verdict": report.get("verdict", ""),
        "sequential_mw": 1e3 * categories["sequential"],
        "clock_mw": 1e3 * categories["clock"],
        "combinational_mw": 1e3 * categories["combinational"],
        "macro_table_mw": 1e3 * categories["macros"],
        "signoff": {key: figures[key] for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                   "combinational_power_mw", "macro_power_mw")},
        "tiles": tiles,
        "counted_tile_mw": counted_tile_mw,
        "srams": sum(1 for name in macros if power[name]["cell"] != "nbic_tile"),
        "clock_cells": dict(kinds),
        "clock_kind_mw": {kind: 1e3 * value for kind, value in kind_power.items()},
        "gated_flops": sum(1 for flop in flops if flop["gate"]),
        "gated_macro_pins": sum(1 for key, value in gate.items() if value and key[0] in macro_set),
        "macro_pins": sum(1 for key in gate if key[0] in macro_set),
        "flops": len(flops),
        "periods": periods,
    }
    return {"rows": rows, "flops": flops, "gates": gate_rows, "totals": totals}


# Checks

def tile_power_used(results, side):
    """Power at which the top of one side counts each tile."""
    top = results[side]["nbic_top"]["totals"]
    tile_run = results[side]["nbic_tile"]["totals"]["signoff"]["power_mw"]
    counted = top["counted_tile_mw"]
    return tile_run if abs(counted - tile_run) < 0.006 else counted


def check_sums(results):
    failures, rows = [], []
    for side in SIDES:
        tile_mw = tile_power_used(results, side)
        for level in LEVELS:
            result = results[side][level]
            totals, signoff = result["totals"], result["totals"]["signoff"]
            group_flops = sum(row["flop_mw"] for row in result["rows"].values() if row["flops"])
            group_clock = sum(row["clock_mw"] for row in result["rows"].values())
            tiles_mw = totals["tiles"] * tile_mw
            sram_mw = signoff["macro_power_mw"] - tiles_mw
            own_mw = totals["sequential_mw"] + totals["clock_mw"] + totals["combinational_mw"] + sram_mw
            totals["sram_mw"] = sram_mw
            totals["tiles_mw"] = tiles_mw
            pairs = [
                ("group flops against the cell table", group_flops, totals["sequential_mw"]),
                ("group clock against the cell table", group_clock, totals["clock_mw"]),
                ("sequential", totals["sequential_mw"], signoff["sequential_power_mw"]),
                ("clock", totals["clock_mw"], signoff["clock_power_mw"]),
                ("combinational", totals["combinational_mw"], signoff["combinational_power_mw"]),
                ("own total", own_mw, signoff["power_mw"] - tiles_mw),
            ]
            if sram_mw < totals["macro_table_mw"] - 1e-3:
                failures.append(f"{side} {level}: SRAMs {sram_mw:.3f} mW below their Liberty power "
                                f"{totals['macro_table_mw']:.3f} mW")
            for name, value, reference in pairs:
                if not math.isclose(value, reference, rel_tol=1e-4, abs_tol=5e-4):
                    failures.append(f"{side} {level}: {name} {value:.4f} mW against {reference:.4f} mW")
            rows.append([TITLES[level], side, f"{group_flops:.3f}", f"{signoff['sequential_power_mw']:.3f}",
                         f"{group_clock:.3f}", f"{signoff['clock_power_mw']:.3f}",
                         f"{totals['combinational_mw']:.3f}", f"{signoff['combinational_power_mw']:.3f}",
                         f"{own_mw:.3f}", f"{signoff['power_mw'] - tiles_mw:.3f}"])
    return failures, rows


def tile_mismatches(results):
    notes = []
    for side in SIDES:
        counted = results[side]["nbic_top"]["totals"]["counted_tile_mw"]
        tile_run = results[side]["nbic_tile"]["totals"]["signoff"]["power_mw"]
        if abs(counted - tile_run) >= 0.006:
            notes.append((side, counted, tile_run))
    return notes


# Document

def table(headers, rows):
    """Simple reStructuredText table, text left and numbers right, with one or two header lines."""
    headers = [header if isinstance(header, tuple) else (header,) for header in headers]
    depth = max(len(header) for header in headers)
    headers = [header + ("",) * (depth - len(header)) for header in headers]
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(text) for text in headers[column]] + [len(line[column]) for line in cells])
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values, header=False):
        parts = []
        for column, value in enumerate(values):
            numeric = not header and column > 0 and re.match(r"^[-+0-9.]", value)
            parts.append(value.rjust(widths[column]) if numeric else value.ljust(widths[column]))
        return "  ".join(parts).rstrip()

    header_lines = [line([header[index] for header in headers], True) for index in range(depth)]
    return "\n".join([rule] + header_lines + [rule] + [line(values) for values in cells] + [rule])


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 100, break_on_hyphens=False)


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


def percent_change(before, after):
    return f"{100 * (after - before) / before:+.1f}" if before else ""


def merged_rows(results, level):
    before, after = results["before"][level]["rows"], results["after"][level]["rows"]
    labels = list(before) + [label for label in after if label not in before]
    merged = []
    for label in labels:
        empty = {"unit": label[0], "group": label[1], "flops": 0, "gated": 0, "clock_mw": 0.0}
        merged.append((label, before.get(label, empty), after.get(label, empty)))
    return merged


def group_table(results, level):
    body = []
    sums = collections.Counter()
    for label, before, after in merged_rows(results, level):
        if label[0] in ("macro", "unreached"):
            change = after["clock_mw"] - before["clock_mw"]
            body.append([f"({label[1]})", "", "", "", "", "", "", "", "",
                         f"{before['clock_mw']:.3f}", f"{after['clock_mw']:.3f}", signed(change)])
            sums["clock_before"] += before["clock_mw"]
            sums["clock_after"] += after["clock_mw"]
            continue
        if not before["flops"] and not after["flops"]:
            continue
        flop_before, flop_after = before.get("flop_mw", 0.0), after.get("flop_mw", 0.0)
        change = flop_after + after["clock_mw"] - flop_before - before["clock_mw"]
        body.append([label[1], before["flops"], after["flops"], before["gated"], after["gated"],
                     f"{100 * before.get('load_share', 0):.2f}", f"{100 * after.get('load_share', 0):.2f}",
                     f"{flop_before:.3f}", f"{flop_after:.3f}", f"{before['clock_mw']:.3f}",
                     f"{after['clock_mw']:.3f}", signed(change)])
        for key, value in (("flops_before", before["flops"]), ("flops_after", after["flops"]),
                           ("gated_before", before["gated"]), ("gated_after", after["gated"]),
                           ("flop_before", flop_before), ("flop_after", flop_after),
                           ("clock_before", before["clock_mw"]), ("clock_after", after["clock_mw"])):
            sums[key] += value
    total_change = sums["flop_after"] + sums["clock_after"] - sums["flop_before"] - sums["clock_before"]
    body.append(["Sum", sums["flops_before"], sums["flops_after"], sums["gated_before"], sums["gated_after"], "", "",
                 f"{sums['flop_before']:.3f}", f"{sums['flop_after']:.3f}", f"{sums['clock_before']:.3f}",
                 f"{sums['clock_after']:.3f}", signed(total_change)])
    headers = ["Group", ("Flops", "before"), ("Flops", "after"), ("Gated", "before"), ("Gated", "after"),
               ("Load (%)", "before"), ("Load (%)", "after"), ("Flop (mW)", "before"), ("Flop (mW)", "after"),
               ("Clock (mW)", "before"), ("Clock (mW)", "after"), ("Change", "(mW)")]
    return table(headers, body)


def power_table(results, level):
    body = []
    keys = [("Clock network", "clock_power_mw"), ("Sequential", "sequential_power_mw"),
            ("Combinational", "combinational_power_mw")]
    values = {}
    for side in SIDES:
        totals = results[side][level]["totals"]
        signoff = totals["signoff"]
        values[side] = [signoff[key] for name, key in keys]
        if totals["tiles"]:
            values[side] += [totals["sram_mw"], totals["tiles_mw"]]
        values[side].append(signoff["power_mw"])
    names = [name for name, key in keys]
    if results["before"][level]["totals"]["tiles"]:
        names += ["SRAMs", f"Tiles ({results['before'][level]['totals']['tiles']} counted)"]
    names.append("Total")
    for index, name in enumerate(names):
        before, after = values["before"][index], values["after"][index]
        body.append([name, f"{before:.3f}", f"{after:.3f}", signed(after - before), percent_change(before, after)])
    return table(["Power", "Before (mW)", "After (mW)", "Change (mW)", "Change (%)"], body)


def network_table(results, level):
    items = [
        ("Clock buffers and inverters", lambda totals: totals["clock_cells"].get("buffer", 0)),
        ("Clock gates", lambda totals: totals["clock_cells"].get("gate", 0)),
        ("Other clock cells", lambda totals: totals["clock_cells"].get("other", 0)),
        ("Flops and latches", lambda totals: totals["flops"]),
        ("Flops and latches behind a gate", lambda totals: totals["gated_flops"]),
    ]
    if results["before"][level]["totals"]["macro_pins"]:
        items.append(("Macro clock pins behind a gate", lambda totals: totals["gated_macro_pins"]))
    items += [
        ("Buffer and inverter power (mW)", lambda totals: f"{totals['clock_kind_mw'].get('buffer', 0):.3f}"),
        ("Clock gate power (mW)", lambda totals: f"{totals['clock_kind_mw'].get('gate', 0):.3f}"),
    ]
    body = []
    for name, value in items:
        before, after = value(results["before"][level]["totals"]), value(results["after"][level]["totals"])
        change = signed(float(after) - float(before)) if isinstance(before, str) else f"{after - before:+d}"
        body.append([name, before, after, change])
    return table(["Clock network", "Before", "After", "Change"], body)


def gate_table(results, level):
    body = []
    for row in sorted(results["after"][level]["gates"], key=lambda row: row["gate"]):
        names = [group for group, count in row["groups"][:2]]
        if len(row["groups"]) > 2:
            names.append(f"{len(row['groups']) - 2} more")
        if row["macro_pins"]:
            names.append(f"{row['macro_pins']} macro clock pins")
        behind = ", ".join(names)
        body.append([f"``{row['gate']}``", row["flops"], f"{100 * row['open']:.1f}", f"{row['power_uw']:.2f}",
                     behind])
    return table(["Gate", "Flops", "Open (%)", "Power (uW)", "Largest groups behind it"], body)


def free_table(results, level):
    body = []
    rows = [row for row in results["after"][level]["rows"].values() if row.get("free_flops")]
    rows.sort(key=lambda row: -row["free_clock_only_mw"])
    for row in rows:
        body.append([row["group"], row["free_flops"], row["flops"], f"{100 * row['free_load_share']:.2f}",
                     f"{row['free_clock_only_mw']:.3f}", row["domains"]])
    body.append(["Sum", sum(row["free_flops"] for row in rows), sum(row["flops"] for row in rows), "",
                 f"{sum(row['free_clock_only_mw'] for row in rows):.3f}", ""])
    return table(["Group", "Free flops", "Of flops", "Load (%)", "Clock-only (mW)", "Clock"], body)


def unmatched_groups(results):
    found = []
    for level in LEVELS:
        for label, before, after in merged_rows(results, level):
            if label[0] in ("macro", "unreached"):
                continue
            if not before["flops"] or not after["flops"]:
                found.append([TITLES[level], label[1], before["flops"], after["flops"]])
    return found


def runs_table(folders, results):
    body = []
    for side in SIDES:
        for level in LEVELS:
            totals = results[side][level]["totals"]
            body.append([side, level, f"``{folders[side] / level}``", totals["verdict"],
                         f"{totals['signoff']['power_mw']:.2f}"])
    return table(["Side", "Level", "Sign-off run", "Verdict", "Power (mW)"], body)


def level_section(results, level):
    before, after = results["before"][level]["totals"], results["after"][level]["totals"]
    change = after["signoff"]["power_mw"] - before["signoff"]["power_mw"]
    share = 100 * change / before["signoff"]["power_mw"]
    title = f"{TITLES[level]} ({level})"
    lines = [title, "-" * len(title), ""]
    own = ""
    if before["tiles"]:
        own = (f" This total holds the {before['tiles']} tiles, each counted at the power that the top's own "
               f"sign-off run gives it (before {before['counted_tile_mw']:.2f} mW, after "
               f"{after['counted_tile_mw']:.2f} mW).")
    lines.append(paragraph(
        f"Sign-off gives the {TITLES[level].lower()} {before['signoff']['power_mw']:.2f} mW before and "
        f"{after['signoff']['power_mw']:.2f} mW after ({share:+.1f} %). The clock network goes from "
        f"{before['signoff']['clock_power_mw']:.3f} to {after['signoff']['clock_power_mw']:.3f} mW and the "
        f"flops and latches from {before['signoff']['sequential_power_mw']:.3f} to "
        f"{after['signoff']['sequential_power_mw']:.3f} mW.{own}"))
    lines += ["", power_table(results, level), "", network_table(results, level), ""]
    lines.append(paragraph(
        f"The groups below split the flops' own power and the clock network's power. Gated counts the flops "
        f"with a clock gate between them and the clock root."))
    lines += ["", group_table(results, level), ""]
    if results["after"][level]["gates"]:
        lines.append(paragraph(
            "Each clock gate of the after run, with the flops behind it, the share of core clock cycles in "
            "which it passes an edge, and its own power:"))
        lines += ["", gate_table(results, level), ""]
    lines.append(paragraph(
        "The flops that the after run leaves on the free clock are listed below, by the clock power that "
        "their own clock pins draw (clock-only). A gate on a group can save at most this figure, and less "
        "where the group loads often, because the gate must open in at least the load share of the cycles "
        "and costs its own power in every cycle."))
    lines += ["", free_table(results, level), ""]
    return "\n".join(lines)


def document(arguments, results, sum_rows, mismatches):
    folders = {"before": arguments.before, "after": arguments.after}
    sections = []
    sections.append(
        f".. Generated by power/register_groups.py from the sign-off runs in {arguments.before} (before) and "
        f"{arguments.after} (after). Edit the script, not this file.")
    sections.append("Register power before and after clock gating\n=============================================")
    sections.append(paragraph(
        "Release 1.1 gates the clock of registers that hold their value for long stretches of the workload. "
        "This record compares the sign-off power runs before and after, level by level, and splits the "
        "flop and clock power by register group. Every run is at the sign-off workload (test=workload, "
        "mode func, TT). The figures come from each run's cell table and activity, and from our own "
        "OpenSTA run on the same libraries, layout, parasitics and activity. The same figures by group "
        "are in ``power-groups.csv``."))
    sections.append(runs_table(folders, results))
    if mismatches:
        sections.append(paragraph(" ".join(
            f"The {side} top counts each tile at {counted:.2f} mW, but the {side} tile run gives "
            f"{tile_run:.2f} mW, so the {side} top's total is not that of the {side} tiles."
            for side, counted, tile_run in mismatches)))
    sections.append("How the figures are made\n------------------------")
    sections.append(paragraph(
        "A flop or latch counts as gated when a clock gate cell lies between its clock pin and the clock "
        "root, found by walking the clock network in ``layout/final.v`` from the pin up through the cells "
        "that ``power/clocks.log`` names as clock cells."))
    sections.append(paragraph(
        "The load share is the toggle density of a flop's output per cycle of its own clock, from "
        "``activity/activity.tcl``, averaged over the group. It counts changed values only, so it is a "
        "lower bound of the share of cycles in which the group loads."))
    sections.append(paragraph(
        "Flop power is the internal, switching and leakage power of the group's flops from "
        "``power/instances.tsv``, so the sum of a column equals the sign-off sequential figure. Clock power "
        "is an estimate: each clock cell's power, clock gates included, is shared among the groups in "
        "proportion to the sinks below it. It ignores the pin capacitance and wire of each sink."))
    sections.append(paragraph(
        "Clock-only power is the internal power that a flop draws when every pin but its clock keeps its "
        "workload duty and stops toggling. ``power/register_power.tcl`` computes it in OpenSTA after "
        "checking that every register's power equals the sign-off cell table."))
    for level in LEVELS:
        sections.append(level_section(results, level))
    unmatched = unmatched_groups(results)
    sections.append("Groups that match no register\n-----------------------------")
    if unmatched:
        sections.append(paragraph(
            "These groups match no register on one side, so their registers were renamed, moved to "
            "another group or removed:"))
        sections.append(table(["Level", "Group", "Flops before", "Flops after"], unmatched))
    else:
        sections.append(paragraph("Every group matches registers on both sides."))
    sections.append("Sum check\n---------")
    sections.append(paragraph(
        "The group sums equal the sign-off split in ``report.json`` on both sides, and the script fails "
        "where they differ by more than rounding. The top's own total is its sign-off total less the "
        "tiles, and its SRAM figure is the sign-off macro power less the tiles, which holds the Liberty "
        "power and the sign-off allowance of each SRAM."))
    sections.append(table(["Level", "Side", ("Groups", "flops"), ("Sign-off", "sequential"), ("Groups", "clock"),
                           ("Sign-off", "clock"), ("Cells", "combinational"), ("Sign-off", "combinational"),
                           ("Own total", "(mW)"), ("Sign-off", "own (mW)")], sum_rows))
    sections.append("Not measured\n------------")
    sections.append("\n".join(textwrap.fill(" ".join(item.split()), 100, initial_indent="- ",
                                            subsequent_indent="  ", break_on_hyphens=False) for item in [
        "The tile figures come from one tile of the top-level testbench, and sign-off counts every tile "
        "at that power.",
        "The activity comes from a simulation without cell delays, so glitch power is left out, as in "
        "sign-off.",
        "The clock-only run keeps the workload duty on every pin, so the state-dependent clock pin energy "
        "is weighted by the workload's states.",
        "Loads of an equal value are not seen in the output toggles, so every load share is a lower bound.",
    ]))
    return "\n\n".join(sections) + "\n"


CSV_COLUMNS = ["level", "unit", "group"] + [f"{side}_{key}" for side in SIDES for key in (
    "flops", "gated", "load_share", "flop_mw", "clock_mw", "clock_only_mw", "free_flops", "free_clock_only_mw")] + [
    "change_flop_mw", "change_clock_mw", "change_mw"]


def csv_rows(results):
    rows = []
    for level in LEVELS:
        for label, before, after in merged_rows(results, level):
            row = {"level": level, "unit": label[0], "group": label[1]}
            for side, values in (("before", before), ("after", after)):
                for key in ("flops", "gated", "load_share", "flop_mw", "clock_mw", "clock_only_mw", "free_flops",
                            "free_clock_only_mw"):
                    value = values.get(key, "")
                    row[f"{side}_{key}"] = f"{value:.6g}" if isinstance(value, float) else value
            change_flop = after.get("flop_mw", 0.0) - before.get("flop_mw", 0.0)
            change_clock = after["clock_mw"] - before["clock_mw"]
            row["change_flop_mw"] = f"{change_flop:.6g}"
            row["change_clock_mw"] = f"{change_clock:.6g}"
            row["change_mw"] = f"{change_flop + change_clock:.6g}"
            rows.append(row)
    return rows


def write_csv(path, rows, columns):
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def run(arguments):
    runs = {(side, level): getattr(arguments, side) / level for side in SIDES for level in LEVELS}
    for folder in runs.values():
        check_run(folder)
        sequential, clock_cells, periods = read_clocks_log(folder / "power/clocks.log")
        power = read_power_table(folder / "power/instances.tsv")
        missing = [name for name in sequential + clock_cells if name not in power]
        if missing:
            raise Failure(f"{folder}: {len(missing)} cells of clocks.log missing from instances.tsv, "
                          f"first {missing[0]}")

    # OpenSTA runs, one for each distinct set of inputs
    tags = {key: f"{key[1]}-{input_tag(folder, arguments.kit)}" for key, folder in runs.items()}
    folders = {}
    for key, tag in tags.items():
        folders.setdefault(tag, runs[key])
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {tag: pool.submit(register_power, folder, arguments.work / "registers" / tag, arguments.kit,
                                    arguments.threads, arguments.timeout) for tag, folder in folders.items()}
        by_tag = {}
        for tag, future in futures.items():
            by_tag[tag], how = future.result()
            print(f"power-groups: {folders[tag]} register table {how}")
    tables = {key: by_tag[tag] for key, tag in tags.items()}

    results = {side: {} for side in SIDES}
    for (side, level), folder in runs.items():
        results[side][level] = analyse(level, folder, tables[side, level])
        write_csv(arguments.work / f"{side}-{level}.flops.csv", results[side][level]["flops"],
                  list(results[side][level]["flops"][0]))

    mismatches = tile_mismatches(results)
    failures, sum_rows = check_sums(results)
    text = document(arguments, results, sum_rows, mismatches)
    rows = csv_rows(results)
    (arguments.work / "power-groups.rst").write_text(text)
    write_csv(arguments.work / "power-groups.csv", rows, CSV_COLUMNS)
    for side, counted, tile_run in mismatches:
        message = f"the {side} top counts each tile at {counted:.2f} mW, the {side} tile run gives {tile_run:.2f} mW"
        if not arguments.allow_tile_mismatch:
            failures.append(message)
        else:
            print(f"power-groups: note: {message}")
    for level, group, before, after in unmatched_groups(results):
        print(f"power-groups: note: {level} group '{group}' matches {before} registers before and {after} after")
    if failures:
        raise Failure("; ".join(failures))

    arguments.output.mkdir(parents=True, exist_ok=True)
    (arguments.output / "power-groups.rst").write_text(text)
    write_csv(arguments.output / "power-groups.csv", rows, CSV_COLUMNS)
    for side in SIDES:
        for level in LEVELS:
            totals = results[side][level]["totals"]["signoff"]
            print(f"power-groups: {side} {level} total {totals['power_mw']:.3f} mW, clock "
                  f"{totals['clock_power_mw']:.3f} mW, sequential {totals['sequential_power_mw']:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, required=True, help="folder with the nbic_tile and nbic_top runs")
    parser.add_argument("--after", type=Path, required=True, help="folder with the nbic_tile and nbic_top runs")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--output", type=Path, default=HERE.parent / "runs")
    parser.add_argument("--kit", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--allow-tile-mismatch", action="store_true",
                        help="accept a top that counts its tiles at another power than the tile run")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except Failure as failure:
        print(f"power-groups FAIL: {failure}", file=sys.stderr)
        return 1
    print("power-groups PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
