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

The tile is **signed off**: its fourth whole sign-off run ended SIGNOFF PASS
in every mode and corner, with its figures recorded in `runs/signoff.csv`. The
top is **not signed off**. It is routed with no router violation, its GDS is
merged with the tile's, and its second whole sign-off run meets setup and
hold in every mode and corner but fails on IR drop at the SRAMs, the reset
scheme of the crossing check and the gate-level runs with random start states,
as listed below (SIGNOFF FAIL: 26 checks passed).
Every open item stands in `signoff/pending` with its figure and cause. NOTCHES
is 1, chosen by the trial synthesis (`runs/synthesis.rst`), so each chain
cancels one interferer.

| Target | Limit | Tile | Top | Runs |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps | +3.7 ps (sign-off, every mode) | +5.9 ps (sign-off, worst in capture; +6.1 ps in func) | signoff-tile (fourth run), signoff-top (second run) |
| Hold at FF | 0 ps | +6.9 ps (sign-off, every mode) | +8.2 ps (sign-off, every mode) | signoff-tile (fourth run), signoff-top (second run) |
| Clock insertion from the port | 650 ps over both levels | 167 ps inside the tile | 378 ps at SS, 266 ps at FF, to every register of both levels (flat) | signoff-tile, check-flat |
| Clock skew | 120 ps over both levels | 14.3 ps | 95.6 ps at SS, 73.6 ps at FF over both levels (flat) | signoff-tile, check-flat |
| SLVT share of cells | 28% | 23.4% | 17.6% | checks on the final layouts (route-top) |
| Hold buffers, split by R12 | under 7% of cell area | 0.80% (boundary 0.10%, scan 0.10%, other 0.60%) | 1.88% (SRAM 0.04%, boundary 1.12%, scan 0.21%, other 0.50%) | checks on the final layouts (route-top) |
| Tile utilization | 68% | 69.2% | | check-util (route-top) |
| Channels between tiles | 12 um | | 11.88 um | check-channels (route-top) |
| Scan chains within 5% of the mean | 5% | 4 chains of 1,444 | 4 own chains of 3,246 to 3,247; all 36 shift on the final netlist | check-scan (route-top) |
| BIST through the TAP on the final netlist | pass | | all 7 SRAMs pass in 3.7 us | check-bist (route-top) |
| No control output unknown after reset | pass | 1,766 samples, none unknown on the RTL and the netlist | | check-xprop (route-top) |
| Static IR drop at the simulated load | 0.4% tile, 2.0% top | 0.334% at 25.2 mW | 4.82% on VDD, 5.24% on VSS at the delay line's SRAM (open) | signoff-tile (fourth run), signoff-top (second run) |
| Throughput of the eight chains | 16 samples a cycle | 16 (bench, RTL) | | bench workload run |
| Router DRC, DRC deck and LVS | clean | 0, 0, pass | 0, 0, pass | signoff-tile (fourth run), signoff-top (second run) |
| Branch coverage | 90% | 100% | 90.3% | signoff-tile (fourth run), coverage-top |
| Mutants caught, all and control | 85%, 70% | 96.7%, 90.0% | 90.0%, 80.0% | signoff-tile (fourth run), mutants-top |
| Equivalence of each netlist with the RTL | proved | synthesis and layout proved | synthesis and layout proved | `tools/prove-verdicts.txt` |
| Cells after synthesis | about 320,000 in all | 47,788 | 47,332 of its own, 429,636 in all | synthesis logs of commit `27b1e54` |

The tile's figures come from its fourth whole sign-off run, on commit
`27b1e54` (`runs/signoff-tile.rst`). The top's come from its second whole sign-off run, on commit `27b1e54`, on the
same layout as commit `841b8f5` builds (`runs/route-top.rst`,
`runs/signoff-top.rst`), and the rows marked check-* from the project's own
checks on those final layouts. A run of `.ci/run` on a clean clone of commit
`27b1e54` passed in 49 minutes and built both levels bit for bit as above.

Open at the top (each in `signoff/pending`): IR drop at the SRAMs and in the middle of the strip;
the crossing check's reset scheme, which counts both resets as reaching the
synchronously reset registers through the synchronizers' clear arcs; the
gate-level runs with random start states, where the notch's
simulation-only tracking assertion fires at time zero (its guard, added before
the freeze, reads a declaration initializer that the random start overrides);
and the flat timing check, which reads -2.0 ps on one port path and finds 50
loaded drivers without parasitics. The capture-mode multicycle on the AHB
ports has no proof or assertion yet.

Weaknesses that are known and not yet answered: 129 of the twiddle table's
256 exponents (258 case arms) can never be addressed by the transform, 10
allocator arms need a second notch section, which NOTCHES = 1 leaves out, and
the top's coverage passes by 9 arms (`runs/coverage-top.rst`). Seven mutants
survive at the top, each with its reason in `runs/mutants-top.rst`. The AHB
ports' four-cycle multicycle in capture mode rests on the tester holding the
bus, which no assertion covers. The tile's router reads 3.3 ps of hold short
on one end, which sign-off passes.

## RTL freeze

The RTL is frozen at commit `acdc1d5`. The last changes before the freeze were
a default arm in the allocator's state case, which the equivalence proof of
the top needed, and a simulation-only guard on the notch's tracking-latency
assertion, which fired on the random start states of the gate-level runs.
Later RTL changes need a reason from a report, a review or a failing test.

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
