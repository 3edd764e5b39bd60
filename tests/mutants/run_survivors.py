#!/usr/bin/env python3
"""Unit benches against the survivors of the tile's and the top's mutant checks, each on a mutated copy of the RTL."""

import argparse
import concurrent.futures
import re
import sys
from pathlib import Path

from replay import ROOT, make_copy, reference_run, replace_once, run_bench

# Survivors as the mutant check reported them, with the same change written into the source.
# Where the check mutated one instance, the copy changes the module, so every instance carries it.
MUTANTS = [
    {
        "level": "top",
        "number": 4,
        "draw": "all",
        "change": "u_monitor.u_capture.we_q[0] stuck at 1",
        "file": "rtl/top/nbic_capture_ctrl.sv",
        "old": "  assign capture_func_we = we_q;\n",
        "new": "  assign capture_func_we = {we_q[3:1], 1'b1};\n",
        "bench": "monitor",
        "expect": r"capture pair \d+ out of sequence|capture write without a valid sample",
    },
    {
        "level": "top",
        "number": 6,
        "draw": "all",
        "change": "tile 0's copy of wdata bit 18 stuck at 1 on its hold input",
        "file": "rtl/top/nbic_tile_arbiter.sv",
        "old": "        ctl_wdata[k] <= grant_wdata;\n      end\n",
        "new": "        ctl_wdata[k] <= grant_wdata;\n      end else if (k == 0) begin\n"
               "        ctl_wdata[k][18] <= 1'b1;\n      end\n",
        "bench": "control",
        "expect": r"request fields of tile bus 0 changed without a grant",
    },
    {
        "level": "top",
        "number": 9,
        "draw": "all",
        "change": "bit 1 of the index READ_DELAY-1 inverted in 'read_addr[READ_DELAY-1]', in the logic of lane_addr",
        "file": "rtl/top/nbic_march.sv",
        "old": "    lane_addr <= read_addr[READ_DELAY-1];\n",
        "new": "    lane_addr <= read_addr[0];\n",
        "bench": "mbist",
        "expect": r"(capture bank 2|bin bank 1|delay line) status",
    },
    {
        "level": "top",
        "number": 10,
        "draw": "all",
        "change": "bit 5 of next_a_im[3] stuck at 0 in the 'two' digit's !bits[2*i]",
        "file": "rtl/tile/nbic_notch_coeff.sv",
        "old": "          pole_im[copy] <= nbic_booth(next_a_im[3]);\n",
        "new": "          pole_im[copy] <= nbic_booth_mutant(next_a_im[3]);\n",
        "extra_old": "  // Stage registers\n",
        "extra_new": "  function automatic logic [23:0] nbic_booth_mutant(input logic [15:0] value);\n"
                     "    logic [23:0] digits;\n"
                     "    digits = nbic_booth(value);\n"
                     "    digits[10] = (value[7] && !value[6]) || (!value[7] && value[6] && value[5]);\n"
                     "    return digits;\n"
                     "  endfunction\n\n"
                     "  // Stage registers\n",
        "bench": "notch",
        "expect": r"pole_im copy \d digit \d holds both one and two",
    },
    {
        "level": "top",
        "number": 90,
        "draw": "control",
        "change": "drain[1] inverted on the hold input of 'drain == 3'd5 ? drain : drain + 3'd1'",
        "file": "rtl/top/nbic_monitor_ctrl.sv",
        "old": "      drain <= drain == 3'd5 ? drain : drain + 3'd1;\n",
        "new": "      drain <= drain == 3'd5 ? (drain ^ 3'b010) : drain + 3'd1;\n",
        "bench": "monitor",
        "expect": r"mbist_idle is \d, expected \d after \d+ cycles of mbist_req",
    },
    {
        "level": "top",
        "number": 96,
        "draw": "control",
        "change": "'element[2] || element[3]' stuck at 0 for bit 1 of the element's first address",
        "file": "rtl/top/nbic_march.sv",
        "old": "          addr <= (element[2] || element[3]) ? LAST_ADDR : '0;\n",
        "new": "          addr <= ((element[2] || element[3]) ? LAST_ADDR : '0) & ~ADDR_WIDTH'(2);\n",
        "bench": "mbist",
        "expect": r"capture bank 0 decoder fault status",
    },
    {
        "level": "top",
        "number": 101,
        "draw": "control",
        "change": "state[READ_REGS] stuck at 1 as the case item's condition, for notch_count",
        "file": "rtl/top/nbic_allocator.sv",
        "old": "      // Freeze overrides the step taken in the same cycle",
        "new": "      if (!state[IDLE] && !state[READ_REGS] && tb_ack && read_step == 3'd0) begin\n"
               "        notch_count <= (tb_rdata[7:0] >= 8'd2) ? 2'd2 : tb_rdata[1:0];\n"
               "      end\n\n"
               "      // Freeze overrides the step taken in the same cycle",
        "bench": "allocator",
        "expect": r"notch_count changed outside a round's register reads",
    },
    {
        "level": "top",
        "number": 103,
        "draw": "control",
        "change": "start inverted as the condition that loads launch_freq",
        "file": "rtl/tile/nbic_notch_sequencer.sv",
        "old": "      launch_freq <= request_freq;\n      launch_enable <= request_enable;\n",
        "new": "      launch_enable <= request_enable;\n",
        "extra_old": "    end else begin\n      case (state)\n",
        "extra_new": "    end else begin\n      launch_freq <= request_freq;\n      case (state)\n",
        "bench": "notch",
        "expect": r"launch_freq (changed without a start|is [0-9a-f]+ after a start)",
    },
    {
        "level": "tile",
        "number": 96,
        "draw": "control",
        "change": "'!abort' stuck at 1, in the logic of table_valid",
        "file": "rtl/tile/nbic_notch_lookup.sv",
        "old": "      table_valid <= address_valid && !abort;\n",
        "new": "      table_valid <= address_valid && 1'b1;\n",
        "bench": "notch",
        "expect": r"cycles \d+, mismatches [1-9]\d*, tracking loads checked \d+",
    },
    {
        "level": "tile",
        "number": 100,
        "draw": "control",
        "change": "'!abort' stuck at 1 in 'scaled_valid && !abort', in the logic of a_write",
        "file": "rtl/tile/nbic_notch_lookup.sv",
        "old": "  assign a_write = scaled_valid && !abort;\n",
        "new": "  assign a_write = scaled_valid && 1'b1;\n",
        "bench": "notch",
        "expect": r"cycle \d+: next set [0-9a-f]+, expected [0-9a-f]+",
    },
    {
        "level": "tile",
        "number": 17,
        "draw": "all",
        "change": "clk inverted at pin CLK of g_meter[0].u_meter.u_snapshot_gate.u_icg",
        "file": "rtl/tile/nbic_power_meter.sv",
        "old": "  nbic_clock_gate u_snapshot_gate (\n    .clk         (clk),\n",
        "new": "  nbic_clock_gate u_snapshot_gate (\n    .clk         (~clk),\n",
        "bench": "tile",
        "expect": r"cycle \d+: ack 1 rdata [0-9a-f]+, model 1 [0-9a-f]+",
    },
    {
        "level": "top",
        "number": 11,
        "draw": "all",
        "change": "'!rst_n' inverted in the MBIST sequence gate's enable, sequence_busy",
        "file": "rtl/top/nbic_mbist_ctrl.sv",
        "old": "  assign sequence_busy = !rst_n || start_request || (state != IDLE);\n",
        "new": "  assign sequence_busy = rst_n || start_request || (state != IDLE);\n",
        "bench": "mbist",
        "expect": r"MBIST sequence clock (ran outside MBIST|shut in a reset edge)",
    },
    {
        "level": "top",
        "number": 107,
        "draw": "control",
        "change": "'!rst_n' stuck at 1 in the notch stage gate's enable, stage_enable",
        "file": "rtl/tile/nbic_notch_coeff.sv",
        "old": "                        || load_third || load_pole || !rst_n;\n",
        "new": "                        || load_third || load_pole || 1'b1;\n",
        "bench": "notch",
        "expect": r"[a-z][a-z ]* gate open in \d+ of \d+ cycles, limit \d+ %",
    },
    {
        "level": "top",
        "number": 109,
        "draw": "control",
        "change": "load_all stuck at 1 in 'load_all || load_zero', for the zero section's coefficients",
        "file": "rtl/tile/nbic_notch_coeff.sv",
        "old": "        if (load_all || load_zero) begin\n",
        "new": "        if (1'b1 || load_zero) begin\n",
        "bench": "notch",
        "expect": r"cycles \d+, mismatches [1-9]\d*",
    },
]


def mutant_run(work, mutant):
    folder = work / f"mutant_{mutant['level']}_{mutant['number']}"
    make_copy(folder)
    source = folder / mutant["file"]
    replace_once(source, mutant["old"], mutant["new"])
    if "extra_old" in mutant:
        replace_once(source, mutant["extra_old"], mutant["extra_new"])
    code, text = run_bench(folder, mutant["bench"])
    message = re.search(mutant["expect"], text)
    return mutant, code != 0, message.group(0) if message else None, folder / f"{mutant['bench']}.log"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "tests" / "mutants")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", action="append", help="mutant as LEVEL:NUMBER or NUMBER, repeatable")
    args = parser.parse_args()

    mutants = [m for m in MUTANTS
               if not args.only or str(m["number"]) in args.only or f"{m['level']}:{m['number']}" in args.only]
    benches = sorted({m["bench"] for m in mutants})
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        references = list(pool.map(lambda bench: reference_run(work, bench), benches))
        outcomes = list(pool.map(lambda mutant: mutant_run(work, mutant), mutants))

    failures = 0
    for bench, passed, log in references:
        print(f"{bench:10s} on the RTL: {'pass' if passed else 'FAIL'}")
        if not passed:
            failures += 1
            print(f"  see {log}")
    for mutant, failed, message, log in outcomes:
        caught = failed and message is not None
        verdict = "caught" if caught else "SURVIVED" if not failed else "FAILED ELSEWHERE"
        print(f"{mutant['level']} mutant {mutant['number']:3d} ({mutant['draw']}, {mutant['bench']}): {verdict}")
        print(f"  {mutant['file']}: {mutant['change']}")
        if message:
            print(f"  bench: {message}")
        if not caught:
            failures += 1
            print(f"  see {log}")
    print(f"survivors: {len(outcomes) - sum(1 for o in outcomes if o[1] and o[2])} of {len(outcomes)} not caught, "
          f"{sum(1 for r in references if not r[1])} unit benches failing on the RTL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
