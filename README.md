# Narrowband interference canceller

This block removes Wi-Fi carriers in the 6 GHz band from the eight receive
chains of a UWB ranging and sensing SoC before the samples reach the ranging
correlator. Each chain has its own tile of adaptive complex notches, which
takes two complex 12-bit samples per cycle and can never stall the front-end.
A spectral monitor at the top computes a 256-bin spectrum of one chain at a
time, and a notch allocator seeds, retunes and releases notches from it.
Software reaches the block over AHB-Lite and the tester over an IEEE 1149.1 TAP
and 36 scan chains. It is built in ASAP7 at 1.35 GHz with two levels: the tile
`nbic_tile`, hardened once and placed eight times, and the top `nbic_top` with
the shared logic and seven SRAMs.

![Routed top level](runs/finish-nbic_top.png)

## Status

The tile is **signed off**; the top is **not**. The tile's tenth whole
sign-off run, from a clean checkout, ended SIGNOFF PASS, and the top's tenth,
rebuilt from its floorplan on after a last change to the timing ECO, ended
SIGNOFF FAIL on one item alone: port skew in capture mode, where the fabric
registers behind the test clock multiplexer come 72 ps after the port
registers' mean at SS against 37.05 ps allowed. Every other check of the top
passed, every mode's setup and hold among them, and every one of the
project's own checks in `make checks` passes, flat timing over both levels
included. The open
item is listed in `signoff/pending` with its cause (`runs/signoff-top.rst`,
tenth run). NOTCHES is 1, chosen by the trial synthesis (`runs/synthesis.rst`),
so each chain cancels one interferer.

| Target | Limit | Tile | Top | Runs |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps | +3.7 ps (every mode) | +0.0 ps in capture (a fabric lockup latch, which borrows), +13.6 ps in func | signoff-tile (tenth run), signoff-top (tenth run) |
| Hold at FF | 0 ps | +6.9 ps (every mode) | +9.7 ps (every mode) | signoff-tile (tenth run), signoff-top (tenth run) |
| Clock insertion from the port | 650 ps over both levels | 167 ps inside the tile | 449.7 ps at SS, 315.6 ps at FF, to every register of both levels (flat) | check-flat (tenth run) |
| Clock skew | 120 ps over both levels | 14.3 ps | 90.2 ps at SS, 63.7 ps at FF over both levels (flat) | check-flat (tenth run) |
| Flat setup and hold over both levels | 0 ps | | setup +6.3 ps at SS, hold +9.7 ps at FF | check-flat (tenth run) |
| Port skew at port registers | 37.05 ps | 3.0 to 6.6 ps | **72.1 ps in capture at SS (open)**, func passes | signoff-top (tenth run) |
| SLVT share of cells | 28% | 23.4% | 25.2% | checks on the final layouts (tenth run) |
| Hold buffers, split by R12 | under 7% of cell area | 0.80% | 2.89% (SRAM 0.06%, boundary 1.12%, scan 0.40%, other 1.31%) | checks on the final layouts (tenth run) |
| Tile utilization | 68% | 69.2% | | check-util (tenth run) |
| Channels between tiles | 12 um | | 11.88 um | check-channels (tenth run) |
| Scan chains within 5% of the mean | 5% | 4 chains of 1,444 | 4 own chains of up to 3,245; all 36 shift on the final netlist | check-scan (tenth run) |
| BIST through the TAP on the final netlist | pass | | all 7 SRAMs pass in 3.7 us | check-bist (tenth run) |
| No control output unknown after reset | pass | 1,766 samples, none unknown on the RTL and the netlist | | check-xprop (tenth run) |
| Tester protocol of the capture multicycle | pass | | held and strobed as required; both bad-input runs fail | check-capture (tenth run) |
| Static IR drop at the simulated load | 0.4% tile, 2.0% top | 0.334% at 25.2 mW | 1.80% on VDD, 1.92% on VSS at 308.2 mW | signoff-tile, signoff-top (tenth runs) |
| Throughput of the eight chains | 16 samples a cycle | 16 (bench, RTL) | | bench workload run |
| Router DRC, DRC deck and LVS | clean | 0, 0, pass | 0, 0, pass | signoff-tile, signoff-top (tenth runs), DRC draws (`runs/drc-windows.rst`) |
| Branch coverage | 90% | 100% | 99.4% (lines 99.2%) | signoff-tile, signoff-top (tenth runs) |
| Mutants caught, all and control | 85%, 70% | 100%, 90.0% | 90.0%, 80.0% | signoff-tile, signoff-top (tenth runs); the seven top survivors each caught by a unit bench (`make check-mutants`) |
| Die area (goal) | 11,450 um2 tile, 164,500 um2 top | 11,432 um2 | 164,229 um2 | goals check (tenth runs) |
| Equivalence of each netlist with the RTL | proved | sign-off's equiv and rtl checks pass (tenth run) | sign-off's equiv and rtl checks pass (tenth run) | signoff-tile, signoff-top; the project's own proofs, all EQUIVALENT in a CI run of commit `fba1dc5`, are in `tools/prove-verdicts.txt` |
| Cells after synthesis | about 320,000 in all (plan) | 47,788 | 44,272 of its own, about 427,000 in all | sign-off size check (tenth runs) |

The tile's figures come from its tenth whole sign-off run (commit `0996f34`,
`make signoff SIGNOFF_ARGS=--record` from a clean checkout) and the top's
from its tenth (commit `fba1dc5`, its layout rebuilt from the floorplan on in
the same build folder after a change to the timing ECO). The tile's layout is
bit for bit that of its seventh run, and a run of `.ci/run` on a clean clone
of commit `fba1dc5` passed and rebuilt the top's final DEF equal to the
signed-off one. The rows marked check-* come from the
project's own checks on those layouts (`runs/checks.rst`). The records of the
closure work are `runs/flat-timing.rst` (flat skew 129.8 to 90.2 ps at
SS, flat input setup -9.4 to +6.3 ps), `runs/signoff-tile.rst` (the
router's hold reading, which was its own error), `runs/mutants-top.rst`,
`runs/twiddle-rom.rst` (the twiddle tables that no input reached, taken out of
the RTL) and `runs/drc-windows.rst` (four more DRC draws at each level).

Open, both in `signoff/pending`: port skew in capture at the top (above), and
the top's timing model among the hand-off views. `make views` built every view
of the tenth runs' layouts, and the abstracts, GDS labels and plain SDC read
back, but the top's model reads the AHB ports up to 28.6 ps off sign-off at SS
against 15 ps allowed (`runs/views.rst`). Release 1.0 is not declared: the
top is not signed off, and the release bars run only once it is.

Weaknesses that are known and not yet answered: 10
allocator arms need a second notch section, which NOTCHES = 1 leaves out
(`runs/coverage-top.rst`). Three
mutants of all and four control mutants survive the top's bench, because no
port can see them. Unit benches catch all seven, which `make check-mutants`
shows on mutated copies of the RTL (`runs/mutants-top.rst`). The AHB ports' four-cycle multicycle in capture mode
rests on the tester holding the bus, which `make check-capture` checks in
simulation of one capture sequence, not for every tester program. The IR
margin at the top rests on the delay line's register file sitting midway
between bump columns with a grid of its own. The DRC deck runs on a sample of
windows: 346 of the top's 1,728 in each draw.

## RTL freeze

The RTL is frozen at commit `acdc1d5`. The last changes before the freeze were
a default arm in the allocator's state case, which the equivalence proof of
the top needed, and a simulation-only guard on the notch's tracking-latency
assertion, which fired on the random start states of the gate-level runs.
Later RTL changes need a reason from a report, a review or a failing test.

Three changes followed, each with its reason. The guard of the notch's
tracking check is now cleared by an initial block, because the gate-level runs
with random start states overrode its declaration initializer (commit
`4955daa`). The reset synchronizers take both edges through their two flops,
so that no reset reaches a synchronously reset flop's data input
asynchronously (`a1d4ae9`, review row F1), and their test bypass is built from
kit cells, because synthesis had built it with a term through which the pin
still reached the domain reset with `test_mode` low, which the crossing check
found (`35f1fa8`, row F2). Later, each twiddle stage got a table of only the
exponents that it reads, because the synthesized top held cells for 129
exponents that no input can address (`0fb3b32`, `runs/twiddle-rom.rst`).

The top's die is 950.40 x 172.80 um (164,229 um2, 0.1642 mm2), with the eight
tiles of 106.92 x 106.92 um in one row along its north edge. The limits
carry both outlines as die-area goals, which both runs meet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top's units (`rtl/top`), wrappers shared by both levels (`rtl/common`) and the behavioural SRAM models (`rtl/macros`) |
| `model/` | bit-accurate reference models and the generators of the ROM tables |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit benches of each unit, and `tests/cases/` with the bench's vectors and their generators |
| `constraints/` | SDC by mode for both levels |
| `flow/` | floorplan, grid, placement, scan, clock, routing and timing ECO scripts of both levels |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, unit documents, floorplan, constraints and the design review |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, Verilator, OpenROAD, Python 3 and the tools that `tools/README.rst`
lists, and the `signoff` command, which is the project's sign-off. Outputs go to
`build/`.

| Command | What it does |
|---|---|
| `make test` | the CI test: lint, the bench at both levels with the tile's coverage and the top's mutants, the unit benches and the survivor check below, the flow of both levels at full size through detailed routing, the top's timing ECO and GDS, the flow check (slack, router violations and wiring faults that `signoff/pending` does not list, and the IR-drop sources), early sign-off of every mode on the final layouts (constraints, unconstrained ends, exceptions that match nothing), the floorplan and scan check, and the equivalence proofs of each level's last netlist |
| `make unit` | the unit benches of every block (`tests/`), in Verilator and in the four-state simulator |
| `make check-mutants` | each survivor of the top's mutant check applied to a copy of the RTL, where its unit bench must fail, while every such bench passes on the RTL |
| `make synth` | synthesis of both levels |
| `make flow` | both levels through the last stage that the flow has |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make views` | the hand-off views in `build/views` with a manifest (GDS, LEF, netlist and SPEF of both levels, Liberty models of both levels at SS, TT and FF, plain SDC of every mode), then their read-back (`make check-views`) |
| `make checks` | the project's own checks on the final layouts (`checks/`); flat timing reads the outputs of the sign-off runs |
| `make pictures` | the layout pictures in `runs/` |

CI runs `.ci/run`, which calls `make test`. The sign-off command is the
project's sign-off, and only its SIGNOFF PASS counts as signed off. Tool
versions, and which tool runs each step, are in `tools/README.rst`.
