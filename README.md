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

The tile is **signed off**: its sixth whole sign-off run ended SIGNOFF PASS in
every mode and corner, with the same figures as its fourth, recorded in
`runs/signoff.csv`. The top is **not signed off**. It is routed with no router
violation and its GDS is merged with the tile's. Its fifth whole sign-off run
passes 27 checks, among them IR drop, crossings, the gate-level runs, DRC, LVS,
coverage and mutants, and fails two (SIGNOFF FAIL): setup at SS by 15.4 ps on
four FFT paths, and port skew in capture mode at one register. Both stand in
`signoff/pending` with their figures and causes. NOTCHES is 1, chosen by the
trial synthesis (`runs/synthesis.rst`), so each chain cancels one interferer.

| Target | Limit | Tile | Top | Runs |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps | +3.7 ps (sign-off, every mode) | -15.4 ps in every mode but shift (open) | signoff-tile (sixth run), signoff-top (fifth run) |
| Hold at FF | 0 ps | +6.9 ps (sign-off, every mode) | +4.2 ps (sign-off, every mode) | signoff-tile (sixth run), signoff-top (fifth run) |
| Clock insertion from the port | 650 ps over both levels | 167 ps inside the tile | 463.9 ps at SS, 330.8 ps at FF, to every register of both levels (flat) | signoff-tile, check-flat (fifth run) |
| Clock skew | 120 ps over both levels | 14.3 ps | 115.1 ps at SS, 99.8 ps at FF over both levels (flat) | signoff-tile, check-flat (fifth run) |
| Port skew at port registers | 37.05 ps | 3.0 to 6.6 ps | 53.9 ps in capture at SS on one register (open) | signoff-tile (sixth run), signoff-top (fifth run) |
| SLVT share of cells | 28% | 23.4% | 24.3% | checks on the final layouts (fifth run) |
| Hold buffers, split by R12 | under 7% of cell area | 0.80% (boundary 0.10%, scan 0.10%, other 0.60%) | 2.26% (SRAM 0.03%, boundary 1.00%, scan 0.24%, other 0.99%) | checks on the final layouts (fifth run) |
| Tile utilization | 68% | 69.2% | | check-util (fifth run) |
| Channels between tiles | 12 um | | 11.88 um | check-channels (fifth run) |
| Scan chains within 5% of the mean | 5% | 4 chains of 1,444 | 4 own chains of up to 3,247; all 36 shift on the final netlist | check-scan (fifth run) |
| BIST through the TAP on the final netlist | pass | | all 7 SRAMs pass in 3.7 us | check-bist (fifth run) |
| No control output unknown after reset | pass | 1,766 samples, none unknown on the RTL and the netlist | | check-xprop (fifth run) |
| Static IR drop at the simulated load | 0.4% tile, 2.0% top | 0.334% at 25.2 mW | 1.71% on VDD, 1.80% on VSS at 307.9 mW | signoff-tile (sixth run), signoff-top (fifth run) |
| Throughput of the eight chains | 16 samples a cycle | 16 (bench, RTL) | | bench workload run |
| Router DRC, DRC deck and LVS | clean | 0, 0, pass | 0, 0, pass | signoff-tile (sixth run), signoff-top (fifth run) |
| Branch coverage | 90% | 100% | 90.4% | signoff-tile (sixth run), signoff-top (fifth run) |
| Mutants caught, all and control | 85%, 70% | 96.7%, 90.0% | 90.0%, 80.0% | signoff-tile (sixth run), signoff-top (fifth run) |
| Equivalence of each netlist with the RTL | proved | synthesis and layout proved | synthesis and layout proved | `tools/prove-verdicts.txt` |
| Cells after synthesis | about 320,000 in all | 47,788 | 44,843 of its own, about 427,000 in all | sign-off size check (fifth run) |

The tile's figures come from its sixth whole sign-off run and the top's from
its fifth, both on commit `d51d9aa` and in one build folder
(`runs/signoff-tile.rst`, `runs/signoff-top.rst`), and the rows marked check-*
from the project's own checks on those final layouts. The top's rows in
`runs/signoff.csv` are those of that failing run. A run of `.ci/run` on a
clean clone of commit `d51d9aa` passed in 32 minutes, with the equivalence
proofs in `tools/prove-verdicts.txt`.

Open at the top (each in `signoff/pending`): setup at SS, where sign-off's
extraction reads the FFT's stage 2 to stage 3 paths 37 ps slower than the
router's since the M8 power straps were widened, and an ECO round on
sign-off's parasitics has not been written yet; port skew in capture mode at
the fabric reset synchronizer's first stage, which samples `ahb_rst_n` behind
the test clock multiplexer; and the flat timing check, which reads the same
setup miss and finds 46 loaded drivers without parasitics. The capture-mode
multicycle on the AHB ports has no proof or assertion yet.

Weaknesses that are known and not yet answered: 129 of the twiddle table's
256 exponents (258 case arms) can never be addressed by the transform, 10
allocator arms need a second notch section, which NOTCHES = 1 leaves out, and
the top's coverage passes by 10 arms (`runs/coverage-top.rst`). Three
mutants of all and four control mutants survive at the top
(`runs/mutants-top.rst`). The AHB ports' four-cycle multicycle in capture mode
rests on the tester holding the bus, which no assertion covers. The tile's
router reads 3.3 ps of hold short on one end, which sign-off passes. The IR
margin at the top rests on the delay line's register file sitting midway
between bump columns with a grid of its own.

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
found (`35f1fa8`, row F2).

The top's die is 950.40 x 172.80 um (164,229 um2, 0.1642 mm2), with the eight
tiles of 106.92 x 106.92 um in one row along its north edge. This outline can
join the limits as a die-area goal.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top's units (`rtl/top`), wrappers shared by both levels (`rtl/common`) and the behavioural SRAM models (`rtl/macros`) |
| `model/` | bit-accurate reference models and the generators of the ROM tables |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit benches of each unit, and `tests/cases/` with the bench's vectors and their generators |
| `constraints/` | SDC by mode for both levels |
| `flow/` | floorplan, grid, placement, scan and clock scripts of both levels |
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
| `make test` | the CI test: lint, the bench at both levels with the tile's coverage and the top's mutants, the flow of both levels at full size through detailed routing and GDS, the flow check (slack, router violations and wiring faults that `signoff/pending` does not list, and the IR-drop sources), early sign-off of every mode on the final layouts (constraints, unconstrained ends, exceptions that match nothing), the floorplan and scan check, and the equivalence proofs of each level's last netlist |
| `make synth` | synthesis of both levels |
| `make flow` | both levels through the last stage that the flow has |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make views` | the hand-off views in `build/views` (GDS of both levels, the tile's LEF and Liberty for each corner, netlists, the top's LEF and SPEF, the SDC) |
| `make checks` | the project's own checks on the final layouts (`checks/`); flat timing reads the outputs of the sign-off runs |
| `make pictures` | the layout pictures in `runs/` |

CI runs `.ci/run`, which calls `make test`. The sign-off command is the
project's sign-off, and only its SIGNOFF PASS counts as signed off. Tool
versions, and which tool runs each step, are in `tools/README.rst`.
