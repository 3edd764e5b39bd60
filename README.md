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

Both levels are **signed off**. The tile's seventh whole sign-off run and the
top's sixth ended SIGNOFF PASS in every mode and corner, with no item open,
and their figures are recorded in `runs/signoff.csv`. The top is routed with no
router violation, a timing ECO stage follows its routing, and its GDS is merged
with the tile's. Two of the project's own checks stay open: flat timing across
both levels, and the tile router's own hold reading on one end (below).
NOTCHES is 1, chosen by the trial synthesis (`runs/synthesis.rst`), so each
chain cancels one interferer.

| Target | Limit | Tile | Top | Runs |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps | +3.7 ps (sign-off, every mode) | +5.7 ps in capture, +13.0 ps in func (sign-off, every mode) | signoff-tile (seventh run), signoff-top (sixth run) |
| Hold at FF | 0 ps | +6.9 ps (sign-off, every mode) | +8.9 ps (sign-off, every mode) | signoff-tile (seventh run), signoff-top (sixth run) |
| Clock insertion from the port | 650 ps over both levels | 167 ps inside the tile | 479.8 ps at SS, 345.9 ps at FF, to every register of both levels (flat) | signoff-tile, check-flat (sixth run) |
| Clock skew | 120 ps over both levels | 14.3 ps | 129.8 ps at SS (open), 110.4 ps at FF over both levels (flat) | signoff-tile, check-flat (sixth run) |
| Port skew at port registers | 37.05 ps | 3.0 to 6.6 ps | up to 25.5 ps (capture at FF) | signoff-tile (seventh run), signoff-top (sixth run) |
| SLVT share of cells | 28% | 23.4% | 21.8% | checks on the final layouts (sixth run) |
| Hold buffers, split by R12 | under 7% of cell area | 0.80% (boundary 0.10%, scan 0.10%, other 0.60%) | 3.25% (SRAM 0.01%, boundary 0.60%, scan 0.26%, other 2.37%) | checks on the final layouts (sixth run) |
| Tile utilization | 68% | 69.2% | | check-util (sixth run) |
| Channels between tiles | 12 um | | 11.88 um | check-channels (sixth run) |
| Scan chains within 5% of the mean | 5% | 4 chains of 1,444 | 4 own chains of up to 3,247; all 36 shift on the final netlist | check-scan (sixth run) |
| BIST through the TAP on the final netlist | pass | | all 7 SRAMs pass in 3.7 us | check-bist (sixth run) |
| No control output unknown after reset | pass | 1,766 samples, none unknown on the RTL and the netlist | | check-xprop (sixth run) |
| Tester protocol of the capture multicycle | pass | | held and strobed as required; both bad-input runs fail | check-capture (sixth run) |
| Static IR drop at the simulated load | 0.4% tile, 2.0% top | 0.334% at 25.2 mW | 1.63% on VDD, 1.76% on VSS at 307.7 mW | signoff-tile (seventh run), signoff-top (sixth run) |
| Throughput of the eight chains | 16 samples a cycle | 16 (bench, RTL) | | bench workload run |
| Router DRC, DRC deck and LVS | clean | 0, 0, pass | 0, 0, pass | signoff-tile (seventh run), signoff-top (sixth run) |
| Branch coverage | 90% | 100% | 90.4% | signoff-tile (seventh run), signoff-top (sixth run) |
| Mutants caught, all and control | 85%, 70% | 96.7%, 90.0% | 90.0%, 80.0% | signoff-tile (seventh run), signoff-top (sixth run) |
| Equivalence of each netlist with the RTL | proved | synthesis and layout proved | synthesis and layout proved | `tools/prove-verdicts.txt` |
| Cells after synthesis | about 320,000 in all | 47,788 | 44,843 of its own, about 427,000 in all | sign-off size check (sixth run) |

The tile's figures come from its seventh whole sign-off run (commit
`a85f795`) and the top's from its sixth (commit `450b270`), both in one build
folder (`runs/signoff-tile.rst`, `runs/signoff-top.rst`), and the rows marked
check-* from the project's own checks on those final layouts. The tile's layout
is the same at both commits, since the commits between them changed only the
top's flow. A run of `.ci/run` on a clean clone of
commit `b0f3d76` passed in 34 minutes. It rebuilt the top's final layout bit
for bit as signed off (the DEF compared equal) and proved both levels'
netlists equal to the RTL (`tools/prove-verdicts.txt`).

Open, each in `signoff/pending` as a miss of the project's own checks: the
flat timing check reads a clock skew of 129.8 ps at SS over both levels,
from an SRAM clock pin that its own buffer clocks early on purpose to a tile
register, and -9.4 ps of setup on the sample inputs, whose budgets count from
a mean arrival that the flat run takes over the tiles' registers too (452.8 ps
against sign-off's 430.3 ps). The tile's router reads 3.3 ps of hold short on
one end, which sign-off passes.

Weaknesses that are known and not yet answered: 10
allocator arms need a second notch section, which NOTCHES = 1 leaves out
(`runs/coverage-top.rst`). Three
mutants of all and four control mutants survive the top's bench, because no
port can see them. Unit benches catch all seven, which `make check-mutants`
shows on mutated copies of the RTL (`runs/mutants-top.rst`). The AHB ports' four-cycle multicycle in capture mode
rests on the tester holding the bus, which `make check-capture` checks in
simulation of one capture sequence, not for every tester program. The IR
margin at the top rests on the delay line's register file sitting midway
between bump columns with a grid of its own. The top's worst setup, +5.7 ps in
capture, is a fabric lockup latch's 230 um hop to a bus stage, which gets
only what is left of half a cycle.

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
