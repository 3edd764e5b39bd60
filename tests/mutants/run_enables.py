#!/usr/bin/env python3
"""Unit benches against mutants of every clock gate enable, each on a mutated copy of the RTL."""

import argparse
import concurrent.futures
import re
import shutil
import sys
import time
from pathlib import Path

from replay import BENCHES, ROOT, make_copy, reference_run, replace_once, run_bench

GATE_DIRS = ("rtl/tile", "rtl/top")

# Every gate under the tile and the top, with the OR terms of its enable as the source writes them.
# Each gate gets its enable stuck at 1, stuck at 0 and each term removed in turn. A mutant maps to the
# failure message that its bench must print, or to a bench of its own with that message. An equivalent
# mutant names its reason instead, and its bench must pass with the same gate figures as on the RTL.
NOTCH_GATE = r"[a-z][a-z ]* gate open in \d+ of \d+ cycles, limit \d+ %"
NOTCH_RESET = r"[a-z][a-z ]* gate shut in reset at cycle \d+"
NOTCH_OUTPUT = r"cycle \d+: dout [0-9a-f]+ valid [01] busy [01] switch [01] freq [0-9a-f]+, expected [0-9a-f]+"
NOTCH_SET = r"cycle \d+: next set [0-9a-f]+, expected [0-9a-f]+"
NOTCH_LAUNCH = r"launch_freq is [0-9a-f]+ after a start"
NOTCH_DONE = r"radius done high in two cycles in a row"
TILE_OUTPUT = r"cycle \d+: dout 1 [0-9a-f]+, model 1 [0-9a-f]+"
TILE_READ = r"cycle \d+: ack [01] rdata [0-9a-f]+, model [01] [0-9a-f]+"
MONITOR_BINS = r"accumulation \d+: \d+ bins differ"
MONITOR_WATCHDOG = r"error \d+ watchdog"
MBIST_STATUS = r"SRAM \d clean status [0-9a-f]+"
MBIST_OUTSIDE = r"March engine (clock ran|active) outside MBIST"
ALLOCATOR_FIGURES = r"clock gates: round sequencer open in \d+ edges, peak records in \d+"
MBIST_FIGURES = r"clock gates: sequence open in \d+ edges, the seven March engines in \d+ together"
SRAM_CLOCK = r"SRAM \d clock pulsed \d times in an edge with enable [01]"

GATES = [
    {
        "file": "rtl/tile/nbic_notch.sv",
        "instance": "u_gate",
        "terms": ["sample_en", "!rst_n"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_OUTPUT,
            "stuck at 0": NOTCH_RESET,
            "without sample_en": NOTCH_OUTPUT,
            "without !rst_n": NOTCH_RESET,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_coeff.sv",
        "instance": "u_next_gate",
        "terms": ["c_ready", "a_ready", "!rst_n"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_RESET,
            "without c_ready": NOTCH_SET,
            "without a_ready": NOTCH_SET,
            "without !rst_n": NOTCH_RESET,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_coeff.sv",
        "instance": "u_stage_gate",
        "terms": ["(a_ready && (a_index == 2'd3))", "load_zero", "load_first", "load_second", "load_third",
                  "load_pole", "!rst_n"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_RESET,
            "without (a_ready && (a_index == 2'd3))": NOTCH_OUTPUT,
            "without load_zero": NOTCH_OUTPUT,
            "without load_first": NOTCH_OUTPUT,
            "without load_second": NOTCH_OUTPUT,
            "without load_third": NOTCH_OUTPUT,
            "without load_pole": NOTCH_OUTPUT,
            "without !rst_n": NOTCH_RESET,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_sequencer.sv",
        "instance": "u_gate",
        "terms": ["load", "busy", "!rst_n"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_RESET,
            "without load": NOTCH_OUTPUT,
            "without busy": NOTCH_LAUNCH,
            "without !rst_n": NOTCH_RESET,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_track.sv",
        "instance": "u_capture_gate",
        "terms": ["take"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_OUTPUT,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_track.sv",
        "instance": "u_pair_gate",
        "terms": ["stage_valid[0]"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_OUTPUT,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_track.sv",
        "instance": "u_product_gate",
        "terms": ["stage_valid[1]"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_OUTPUT,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_track.sv",
        "instance": "u_step_gate",
        "terms": ["stage_valid[2]", "stage_valid[3]", "stage_valid[4]", "switch_out", "!rst_n"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_RESET,
            "without stage_valid[2]": NOTCH_OUTPUT,
            "without stage_valid[3]": NOTCH_OUTPUT,
            "without stage_valid[4]": NOTCH_OUTPUT,
            "without switch_out": NOTCH_OUTPUT,
            "without !rst_n": NOTCH_RESET,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_radius.sv",
        "instance": "u_gate",
        "terms": ["start", "(phase != 3'd0)", "done", "after_reset", "!rst_n"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_RESET,
            "without start": NOTCH_SET,
            "without (phase != 3'd0)": NOTCH_SET,
            "without done": NOTCH_DONE,
            "without after_reset": {"bench": "tile", "expect": r"radius squares do not follow the operand [0-9a-f]+"},
            "without !rst_n": NOTCH_RESET,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_lookup.sv",
        "instance": "u_issue_gate",
        "terms": ["launch", "issuing", "!rst_n"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_RESET,
            "without launch": NOTCH_SET,
            "without issuing": NOTCH_SET,
            "without !rst_n": NOTCH_RESET,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_lookup.sv",
        "instance": "u_table_gate",
        "terms": ["address_valid"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_SET,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_lookup.sv",
        "instance": "u_unit_gate",
        "terms": ["table_valid"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_SET,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_lookup.sv",
        "instance": "u_product_gate",
        "terms": ["unit_valid"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_SET,
        },
    },
    {
        "file": "rtl/tile/nbic_notch_lookup.sv",
        "instance": "u_scaled_gate",
        "terms": ["product_valid"],
        "bench": "notch",
        "mutants": {
            "stuck at 1": NOTCH_GATE,
            "stuck at 0": NOTCH_SET,
        },
    },
    {
        "file": "rtl/tile/nbic_tile_regs.sv",
        "instance": "u_gate",
        "terms": ["request", "answer", "ctl_ack", "(|load_next)", "!rst_n"],
        "bench": "tile",
        "mutants": {
            "stuck at 1": r"register clock gate open with no request, reset or load",
            "stuck at 0": TILE_READ,
            "without request": TILE_READ,
            "without answer": TILE_READ,
            "without ctl_ack": TILE_READ,
            "without (|load_next)": TILE_OUTPUT,
            "without !rst_n": TILE_OUTPUT,
        },
    },
    {
        "file": "rtl/tile/nbic_power_meter.sv",
        "instance": "u_snapshot_gate",
        "terms": ["window_end"],
        "bench": "tile",
        "mutants": {
            "stuck at 1": r"snapshot clock gate of meter \d open again \d+ cycles after it opened",
            "stuck at 0": TILE_READ,
        },
    },
    {
        "file": "rtl/top/nbic_polyphase.sv",
        "instance": "u_held_gate",
        "terms": ["tag_valid[7] && !tag_phase[7]"],
        "bench": "monitor",
        "mutants": {
            "stuck at 1": r"polyphase held clock ran with no capture read in \d+ cycles",
            "stuck at 0": MONITOR_BINS,
        },
    },
    {
        "file": "rtl/top/nbic_polyphase.sv",
        "instance": "u_total_gate",
        "terms": ["pair_ready"],
        "bench": "monitor",
        "mutants": {
            "stuck at 1": MONITOR_BINS,
            "stuck at 0": MONITOR_WATCHDOG,
        },
    },
    {
        "file": "rtl/top/nbic_polyphase.sv",
        "instance": "u_point_gate",
        "terms": ["total_valid", "lane_one_pending"],
        "bench": "monitor",
        "mutants": {
            "stuck at 1": r"polyphase point clock ran with no capture read in \d+ cycles",
            "stuck at 0": MONITOR_BINS,
            "without total_valid": MONITOR_BINS,
            "without lane_one_pending": MONITOR_BINS,
        },
    },
    {
        "file": "rtl/top/nbic_tile_bus_stage.sv",
        "instance": "u_fields_gate",
        "terms": ["req_in"],
        "bench": "control",
        "mutants": {
            "stuck at 1": r"field clock of tile bus stage \d ran without a request",
            "stuck at 0": r"read after recovery",
        },
    },
    {
        "file": "rtl/top/nbic_march.sv",
        "instance": "u_engine_gate",
        "terms": ["!rst_n", "clear_q", "start_q", "running", "draining", "(read_valid != '0)", "lane_valid",
                  "mismatch"],
        "bench": "mbist",
        "mutants": {
            "stuck at 1": MBIST_OUTSIDE,
            "stuck at 0": MBIST_OUTSIDE,
            "without !rst_n": r"status not cleared by core reset",
            "without clear_q": MBIST_OUTSIDE,
            "without start_q": MBIST_STATUS,
            "without running": MBIST_STATUS,
            "without draining": MBIST_STATUS,
            "without (read_valid != '0)": {
                "equivalent": "a read enters read_valid only while running, and running ends only in reset, with "
                              "clear_q, which both clear read_valid, or with the last operation, which starts the "
                              "six-cycle drain, while a read leaves read_valid three cycles after it was issued",
                "same": MBIST_FIGURES,
            },
            "without lane_valid": {
                "equivalent": "lane_valid follows read_valid[2] a cycle later, four cycles after the read, which "
                              "is still within the run or its six-cycle drain",
                "same": MBIST_FIGURES,
            },
            "without mismatch": {
                "equivalent": "mismatch follows lane_valid a cycle later, five cycles after the read, which is "
                              "still within the run or its six-cycle drain",
                "same": MBIST_FIGURES,
            },
        },
    },
    {
        "file": "rtl/top/nbic_monitor_ctrl.sv",
        "instance": "u_burst_gate",
        "terms": ["!rst_n", "restart", "(capture_full && !running && !pending)"],
        "bench": "monitor",
        "mutants": {
            "stuck at 1": r"burst clock of the monitor control ran while idle without a restart",
            "stuck at 0": r"burst clock of the monitor control shut in reset",
            "without !rst_n": r"burst clock of the monitor control shut in reset",
            "without restart": r"accumulation \d+ spans a restart",
            "without (capture_full && !running && !pending)": MONITOR_WATCHDOG,
        },
    },
    {
        "file": "rtl/top/nbic_mbist_ctrl.sv",
        "instance": "u_sequence_gate",
        "terms": ["!rst_n", "start_request", "(state != IDLE)"],
        "bench": "mbist",
        "mutants": {
            "stuck at 1": r"MBIST sequence clock ran outside MBIST",
            "stuck at 0": r"MBIST sequence clock shut in a reset edge",
            "without !rst_n": r"MBIST sequence clock shut in a reset edge",
            "without start_request": MBIST_STATUS,
            "without (state != IDLE)": MBIST_STATUS,
        },
    },
    {
        "file": "rtl/top/nbic_allocator.sv",
        "instance": "u_record_gate",
        "terms": ["stage4_valid && stage4_above"],
        "bench": "allocator",
        "mutants": {
            "stuck at 1": r"peak record clock ran without a bin over the threshold in stage 4",
            "stuck at 0": r"round \d+ status [0-9a-f]+, model [0-9a-f]+",
        },
    },
    {
        "file": "rtl/top/nbic_allocator.sv",
        "instance": "u_sequence_gate",
        "terms": ["!rst_n", "(state != step(IDLE))", "sweep_pending", "round_due", "tb_req", "tb_ack", "bin_req",
                  "freeze_q", "(enable_last != cfg_enable)"],
        "bench": "allocator",
        "mutants": {
            "stuck at 1": r"round sequencer clock ran while the allocator was idle",
            "stuck at 0": r"outputs not idle after reset",
            "without !rst_n": r"round sequencer clock shut in reset",
            "without (state != step(IDLE))": r"round \d+ made \d+ writes, model \d+",
            "without sweep_pending": r"round \d+ status [0-9a-f]+, model [0-9a-f]+",
            "without round_due": r"round \d+ made \d+ writes, model \d+",
            "without tb_req": {
                "equivalent": "tb_req is set only in an edge that leaves the sequencer outside IDLE (READ_REGS, "
                              "WRITE, SWEEP_READ, SWEEP_WRITE, or FREEZING where a freeze overrides), and the next "
                              "edge clears it, so it is never high in IDLE",
                "same": ALLOCATOR_FIGURES,
            },
            "without tb_ack": {
                "equivalent": "an acknowledge only answers the allocator's own request, and every state that sends "
                              "one waits for it outside IDLE, FREEZING through bus_busy, so tb_ack is never high "
                              "in IDLE; a reset clears the arbiter's requests with the allocator",
                "same": ALLOCATOR_FIGURES,
            },
            "without bin_req": {
                "equivalent": "bin_req is set only on the step into READ_BINS and cleared on the step out of it or "
                              "by a freeze, so it is high only in READ_BINS",
                "same": ALLOCATOR_FIGURES,
            },
            "without freeze_q": r"no frozen within 40 cycles of a freeze in IDLE",
            "without (enable_last != cfg_enable)": r"sweep released [0-9a-f]+, owned [0-9a-f]+",
        },
    },
    {
        "file": "rtl/top/nbic_tile_arbiter.sv",
        "instance": "u_fields_gate",
        "terms": ["alloc_req", "(bus_open && (sw_pending || alloc_pending))"],
        "inner": {
            "without sw_pending": "alloc_req || (bus_open && alloc_pending)",
            "without alloc_pending": "alloc_req || (bus_open && sw_pending)",
        },
        "bench": "control",
        "mutants": {
            "stuck at 1": r"arbiter field clock ran with no request waiting",
            "stuck at 0": r"allocator read returned another transfer's data",
            "without alloc_req": r"allocator read returned another transfer's data",
            "without (bus_open && (sw_pending || alloc_pending))": r"read after recovery",
            "without sw_pending": r"tile register reset with the core",
            "without alloc_pending": r"allocator read returned another transfer's data",
        },
    },
    {
        "file": "rtl/top/nbic_capture_bank.sv",
        "instance": "u_ram_gate",
        "terms": ["ram_ce"],
        "bench": "mbist",
        "mutants": {
            "stuck at 1": SRAM_CLOCK,
            "stuck at 0": SRAM_CLOCK,
        },
    },
    {
        "file": "rtl/top/nbic_bin_bank.sv",
        "instance": "u_ram_gate",
        "terms": ["ram_ce"],
        "bench": "mbist",
        "mutants": {
            "stuck at 1": SRAM_CLOCK,
            "stuck at 0": SRAM_CLOCK,
        },
    },
    {
        "file": "rtl/top/nbic_delay_line.sv",
        "instance": "u_ram_gate",
        "terms": ["ram_wen | ram_ren"],
        "inner": {
            "without ram_wen": "ram_ren",
            "without ram_ren": "ram_wen",
        },
        "bench": "mbist",
        "mutants": {
            "stuck at 1": SRAM_CLOCK,
            "stuck at 0": SRAM_CLOCK,
            "without ram_wen": SRAM_CLOCK,
            "without ram_ren": SRAM_CLOCK,
        },
    },
]

# A bad input for the check itself: the notch datapath's enable with its terms swapped, which changes
# nothing, so the bench passes and the check must report the mutant as not caught and fail.
BAD_INPUT = {
    "name": "bad input: nbic_notch u_gate with its terms swapped",
    "file": "rtl/tile/nbic_notch.sv",
    "old": "  assign advance = sample_en || !rst_n;\n",
    "new": "  assign advance = !rst_n || sample_en;\n",
    "bench": "notch",
    "expect": NOTCH_OUTPUT,
}


def split_terms(expression):
    terms = []
    depth = 0
    start = 0
    for index, char in enumerate(expression):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif depth == 0 and expression.startswith("||", index):
            terms.append(expression[start:index])
            start = index + 2
    terms.append(expression[start:])
    return [" ".join(term.split()) for term in terms]


def enable_site(text, gate):
    """The text that carries a gate's enable and the OR terms of the enable.

    A net that only drives the gate (named by its declaration, its assign and the port alone) is changed at
    its assign. A signal that other logic also reads is changed at the gate's port, so that the mutant
    touches the gate and nothing else.
    """
    instance = re.search(r"nbic_clock_gate\s+" + gate["instance"] + r"\s*\((.*?)\);", text, re.S)
    if not instance:
        raise SystemExit(f"{gate['file']}: no gate {gate['instance']}")
    port = re.search(r"\.enable\s*\(\s*([^()]*(?:\([^()]*\)[^()]*)*?)\s*\)", instance.group(1))
    signal = port.group(1)
    assign = re.search(r"\bassign\s+" + re.escape(signal) + r"\s*=\s*(.*?);", text, re.S)
    terms = split_terms(assign.group(1)) if assign else [signal]
    uses = len(re.findall(r"(?<![\w.])" + re.escape(signal) + r"(?!\w)", text))
    if assign and uses == 3:
        return assign.group(0), terms, lambda new: f"assign {signal} = {new};"
    if len(terms) == 1:
        terms = [signal]
    old = instance.group(0)
    return old, terms, lambda new: old.replace(port.group(0), port.group(0).replace(signal, new))


def gate_mutants():
    mutants = []
    for gate in GATES:
        module = Path(gate["file"]).stem
        text = (ROOT / gate["file"]).read_text()
        old, terms, rewrite = enable_site(text, gate)
        if terms != gate["terms"]:
            raise SystemExit(f"{module} {gate['instance']}: the enable's terms are {terms}, "
                             f"the list has {gate['terms']}")
        changes = {"stuck at 1": "1'b1", "stuck at 0": "1'b0"}
        if len(terms) > 1:
            for index, term in enumerate(terms):
                changes[f"without {term}"] = " || ".join(terms[:index] + terms[index + 1:])
        changes.update(gate.get("inner", {}))
        if sorted(changes) != sorted(gate["mutants"]):
            raise SystemExit(f"{module} {gate['instance']}: the list's mutants are not {sorted(changes)}")
        for key, new in changes.items():
            entry = gate["mutants"][key]
            if isinstance(entry, str):
                entry = {"expect": entry}
            bench = entry.get("bench", gate["bench"])
            if bench not in BENCHES:
                raise SystemExit(f"{module} {gate['instance']}: no bench {bench}")
            mutants.append({
                "name": f"{module} {gate['instance']}: {key}",
                "file": gate["file"],
                "old": old,
                "new": rewrite(new),
                "bench": bench,
                "expect": entry.get("expect"),
                "equivalent": entry.get("equivalent"),
                "same": entry.get("same"),
            })
    return mutants


def listed_gates():
    """Every gate instance under the tile and the top must be in the list."""
    found = set()
    for folder in GATE_DIRS:
        for path in sorted((ROOT / folder).glob("*.sv")):
            for instance in re.findall(r"^\s*nbic_clock_gate\s+(\w+)\s*\(", path.read_text(), re.M):
                found.add((str(path.relative_to(ROOT)), instance))
    listed = {(gate["file"], gate["instance"]) for gate in GATES}
    return sorted(found - listed), sorted(listed - found)


def mutant_run(work, number, mutant):
    slug = re.sub(r"\W+", "_", mutant["name"]).strip("_")
    folder = work / f"mutant_{number:03d}_{slug}"
    make_copy(folder)
    replace_once(folder / mutant["file"], mutant["old"], mutant["new"])
    code, text = run_bench(folder, mutant["bench"])
    if mutant.get("equivalent"):
        found = re.findall(mutant["same"], text)
        as_listed = code == 0
    else:
        message = re.search(mutant["expect"], text)
        found = message.group(0) if message else None
        as_listed = code != 0 and found is not None

    # Each copy's bench build takes about 150 MB, so it goes once the bench has answered as listed.
    if as_listed:
        shutil.rmtree(folder / "build", ignore_errors=True)
    return mutant, code != 0, found, folder / f"{mutant['bench']}.log"


def verdict(mutant, failed, found, reference_text):
    """An equivalent mutant must pass and show the gate figures of the RTL, every other must fail as listed."""
    if mutant.get("equivalent"):
        same = bool(found) and found == re.findall(mutant["same"], reference_text)
        return "equivalent" if not failed and same else "NOT EQUIVALENT"
    if failed and found is not None:
        return "caught"
    return "SURVIVED" if not failed else "FAILED ELSEWHERE"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "tests" / "enable_mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", help="run the mutants whose name holds this text, repeatable")
    parser.add_argument("--must-fail", action="store_true",
                        help="run only the bad input, which the check must report as not caught")
    args = parser.parse_args()

    unlisted, stale = listed_gates()
    if unlisted or stale:
        for file, instance in unlisted:
            print(f"{file}: gate {instance} has no mutants in the list")
        for file, instance in stale:
            print(f"{file}: gate {instance} is listed but not in the RTL")
        return 1

    if args.must_fail:
        mutants = [BAD_INPUT]
    else:
        mutants = [m for m in gate_mutants() if not args.only or any(text in m["name"] for text in args.only)]
    if not mutants:
        print("no mutant matches")
        return 1
    benches = sorted({m["bench"] for m in mutants})
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        references = list(pool.map(lambda bench: reference_run(work, bench), benches))
        outcomes = list(pool.map(lambda item: mutant_run(work, *item), enumerate(mutants, 1)))

    failures = 0
    for bench, passed, log in references:
        print(f"{bench:10s} on the RTL: {'pass' if passed else 'FAIL'}")
        if not passed:
            failures += 1
            print(f"  see {log}")

    reference_texts = {bench: log.read_text(errors="replace") for bench, _, log in references}
    tally = {bench: {} for bench in benches}
    missed = 0
    for mutant, failed, found, log in outcomes:
        result = verdict(mutant, failed, found, reference_texts[mutant["bench"]])
        tally[mutant["bench"]][result] = tally[mutant["bench"]].get(result, 0) + 1
        print(f"{mutant['name']} ({mutant['bench']}): {result}")
        if mutant.get("equivalent"):
            print(f"  equivalent: {mutant['equivalent']}")
            for figure in found:
                print(f"  bench: {figure}")
        elif found:
            print(f"  bench: {found}")
        if result not in ("caught", "equivalent"):
            missed += 1
            failures += 1
            print(f"  see {log}")

    for bench in benches:
        counts = ", ".join(f"{count} {result}" for result, count in sorted(tally[bench].items()))
        print(f"{bench:10s} {sum(tally[bench].values()):3d} mutants: {counts}")
    equivalent = sum(bench_tally.get("equivalent", 0) for bench_tally in tally.values())
    print(f"enable mutants: {missed} of {len(outcomes)} not caught, {equivalent} equivalent, "
          f"{sum(1 for r in references if not r[1])} unit benches failing on the RTL, "
          f"{time.monotonic() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
