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

![Placed top level](runs/place-nbic_top.png)

## Status

The design is **not signed off**. The tile is routed with no router violation,
and its layout passes sign-off's placement, grid, routing, DRC, LVS,
equivalence, clock and constraint checks, but no whole sign-off run has passed
at either level. The top is placed and meets the clock at placement, but its
clock tree, routing and GDS are not in the flow yet. All eight bench runs pass
on the RTL at both levels. Every open item stands in `signoff/pending` with its
figure and cause. NOTCHES is 1, chosen by the trial synthesis
(`runs/synthesis.rst`), so each chain cancels one interferer.

| Target | Limit | Tile | Top | Runs |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps | +3.7 ps (sign-off, routed) | +4.1 ps placed; -82.7 ps on its global route, -15.9 ps after repair there | route-tile-port-buffers, place-top-split-polyphase, global-route-top-layer-values-repaired |
| Hold at FF | 0 ps | +6.9 ps (sign-off); the router reads -3.3 ps on one end | no tree in the flow | route-tile-port-buffers |
| Clock insertion from the port | 650 ps over both levels | 167 ps inside the tile | 376 ps (trial tree, not in the flow) | signoff-tile, cts-top-sram-own-buffer |
| Clock skew | 120 ps over both levels | 14.3 ps | 29 ps among the top's registers (trial tree) | signoff-tile, cts-top-sram-own-buffer |
| SLVT share of cells | 28% | 23.4% | 22.2% (placed) | route-tile-port-buffers, place-top-split-polyphase |
| Hold buffers | under 7% of cell area | 0.80% | 6.8% (trial tree) | route-tile-port-buffers, cts-top-sram-own-buffer |
| Tile utilization | 68% | 69.2% (routed) | | route-tile-port-buffers |
| Channels between tiles | 12 um | | 11.99 um | floorplan check, clean-clone run of `.ci/run` |
| Scan chains within 5% of the mean | 5% | 4 chains, 0.1% | 4 chains of 3,246 to 3,247, 0.02% | floorplan check, clean-clone run of `.ci/run` |
| Static IR drop at the simulated load | 0.4% tile, 2.0% top | 0.334% at 25.2 mW | not run | signoff-tile (second run) |
| Throughput of the eight chains | 16 samples a cycle | 16 (bench, RTL) | | bench workload run |
| BIST and scan shift on the final netlist | pass | scan shift passes on the placed netlist | BIST and the 36-chain shift pass on the placed netlists | checks |
| Router DRC and LVS | clean | 0 violations, LVS passes | not routed | signoff-tile |
| Cells after synthesis | about 320,000 in all | 47,788 | 47,372 of its own | synthesis-aim, global-route-top |

The figures come from the runs in the last column, recorded in `runs/` with
the table `runs/runs.csv`; they were made on commit `be38d9d` for the tile and
`f8a4ef5` for the top, and a run of `.ci/run` on a clean clone of commit `c3eddb1`
gave the floorplan check's figures. The tile's second whole sign-off run passed
every check but branch coverage (86.2% against 90%) and the record, once its
stale pending rows are removed: mutants 93.3% and 90.0%, gate-level runs,
power 25.2 mW and IR drop 0.334%. At the top the bench catches 23 of 30
mutants and 13 of 20 in control logic (bars 26 and 14,
`runs/mutants-top.rst`). Not yet run or not yet passing: the top's power, IR
drop and gate-level runs; flat
timing across both levels; the equivalence checker's proofs of the top and of
the routed tile (sign-off's own equivalence checks pass on the routed tile);
the top's clock tree, routing and GDS, so `make signoff` and the top's
hand-off views fail. RTL freeze has not been declared.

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
| `make test` | the CI test: lint, the bench at both levels, the flow at full size as far as it goes, early sign-off on the placed databases, the floorplan and scan check, and the equivalence proofs |
| `make synth` | synthesis of both levels |
| `make flow` | both levels through the last stage that the flow has |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

CI runs `.ci/run`, which calls `make test`.
