# Narrowband interference canceller

**Release 1.2.2, built from commit `6a4e9ea`: the top's timing ECO reads the
tiles as flat timing does, and flat timing is met again in every mode; the tile
is signed off, the top is not.** Release 1.2.1 missed flat setup by 6.3 ps on
nine scan-in paths into four tiles, because the top's ECO judged them through
the tiles' timing views, which carry no derate inside the tile and leave the
tiles' registers out of the mean clock arrival that port budgets count from.
The ECO now reads views written with the derates and budgets moved to the flat
mean arrival, and took out the hold cells that flat timing could not afford.
The RTL, the constraints and the tile are those of release 1.2.1. The tile's
record and `--release` runs ended SIGNOFF PASS, and the top's record run
SIGNOFF OPEN on its listed mutant draw alone, as in 1.1 to 1.2.1. Release 1.0.1
(commit `d92093e`) stays the last release signed off at both levels. The
section Release 1.2.2 gives the figures and what is open.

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

![Spare groups of the top](runs/spares-nbic_top.png)

## Release 1.2.2

Release 1.2.2 is built from commit `6a4e9ea`; the commits after it change
records, documents, `signoff/pending` and `tools/` notes only. Its build began
from that of release 1.2.1 (commit `9304e1a`): the top's stages up to routing,
which read nothing that the new commit changed, were taken from that build
rather than run again (their stamps count every script of the level, the ECO's
too), and `make flow` ran the tile's views and the top's timing ECO and final
stage anew. A run of `.ci/run` on a clean clone of `6a4e9ea`, with `build/`
empty, passed in about 90 minutes beside these runs; it rebuilt the top's
routed DEF byte for byte equal to release 1.2.1's and both final DEFs equal to
release 1.2.2's, and proved all ten netlists equivalent to the RTL. Then `signoff run signoff/nbic_tile.toml --record` (the tile's seventeenth
run) ended SIGNOFF PASS, `signoff run signoff/nbic_top.toml --record` (the
top's nineteenth) ended SIGNOFF OPEN with only its mutant draw over all
modules open, and `make checks` passed every check, the flat check among them.
In the same checkout and build, `make views` passed, `make prove` found all ten
netlists EQUIVALENT (`tools/prove-verdicts.txt`), and the `--release` runs,
each in a folder of its own, ended SIGNOFF PASS for the tile (28 checks, the
record among them) and SIGNOFF FAIL for the top (29 checks passed, the record
among them, and the mutant draw failed, since the release bars admit no
pending row). `signoff lock` finds the 74 locked files equal to the project's
own. Every figure below comes from these runs (`runs/signoff-tile.rst`,
seventeenth run; `runs/signoff-top.rst`, nineteenth run; `runs/checks.rst` and
`runs/flat-timing.rst`), with excerpts in `runs/signoff/`.

What changed since release 1.2.1 (`runs/flat-timing.rst`, section The tiles'
boundary as flat timing reads it):

* The tile's view sessions at SS and FF also write a timing view with the
  derates and the count and mean clock latency of the registers behind the
  tile's clock pin. The hand-off views and the tile's layout are unchanged,
  byte for byte.
* The top's timing ECO reads those views, takes the top's derates off the
  tiles, and moves the late side of every `core_clk` input budget by the
  difference between the flat mean clock arrival, with the tiles' registers
  counted, and its own reference (`flow/top/flat_reading.tcl`). Its trim of
  hold cells and its setup and hold repair so judge every end at the tiles'
  boundary on flat figures. It took out 105 hold cells where it had taken 40,
  and the nine scan-in paths that flat timing read at -2.4 to -6.3 ps now read
  +135.1 to +143.9 ps; every scan input into a tile reads +62.7 ps or more.
* The stages before the ECO read the plain views, as before. Read from the
  floorplan on, the derated views gave a layout whose fabric path in capture
  missed setup by 22.6 ps after the ECO, and the budgets moved before the ECO
  chased a difference of 57 ps that only the ECO's balance of the tile clock
  tree takes out (`runs/flat-timing.rst`, attempts 1 and 2).
* The notch section document says that the section's load strobe comes in the
  cycle after the issue (cycle 3 of a write), so a tracking round whose load
  cycle is the issue cycle still loads its set.

| Target | Limit | Tile, release 1.2.2 | Top, release 1.2.2 | Release 1.2.1 (tile, top) |
|---|---|---|---|---|
| Power at the sign-off workload (goal) | 22.6 mW tile, 277.0 mW top | 21.65 mW | 253.81 mW with the tiles | 21.65 mW, 253.81 mW |
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps | +2.1 ps (every mode) | 0.0 ps at lockup latch `scan_lockup_3_0`, which borrows; +20.5 ps or more between registers; the tiles' scan inputs +37.0 ps or more (every mode) | +2.1 ps, 0.0 ps |
| Hold at FF | 0 ps | +5.2 ps | +9.1 ps | +5.2 ps, +9.1 ps |
| `scan_en` in shift, setup at SS and hold at FF | 0 ps | +8,360 ps, +74.8 ps (5,841 ends) | +1,356 ps against a 5 ns budget, +51.5 ps (13,146 ends) | the same, +51.7 ps at the top |
| Flat setup and hold over both levels, every mode | 0 ps | | setup 0.0 ps at SS at the borrowing latch, scan inputs into the tiles +62.7 ps or more; +176.2 ps in shift; hold +9.7 ps at FF | **setup -6.3 ps** (miss), hold +9.7 ps |
| Clock insertion from the port | 650 ps over both levels | 174.9 ps inside the tile | 429.0 ps at SS, 280.2 ps at FF (flat) | 428.9 ps, 280.1 ps |
| Clock skew | 120 ps over both levels | 30.9 ps | 81.9 ps at SS, 54.8 ps at FF (flat) | the same |
| Port skew at port registers | 37.05 ps | 22.0 ps | 27.3 ps | the same |
| SLVT share of cells | 28% | 24.5% | 13.9% | 24.5%, 14.0% |
| Hold buffers | under 7% of cell area | 0.78% | 2.49% | 0.78%, 2.56% |
| Tile utilization, spares counted | 68% (the project's check holds 2 points either way) | 69.1% | | 69.1% |
| Channels between tiles | 12 um | | 11.88 um | 11.88 um |
| Spares: groups, share of cells, farthest cell from a complete group | 20 um | 48, 1.18%, 18.5 um | 129, 2.68% (planned 1% to 2%), 19.9 um | 48; 129, 2.67% |
| Scan through all 36 chains, BIST through the TAP, four-state reset, capture protocol | pass | pass | pass (36 chains, longest 3,282, 7 SRAMs in 3.7 us) | pass |
| Static IR drop at the simulated load | 0.4% tile, 2.0% top | 0.261% | 1.52% | the same |
| Router DRC, DRC deck and LVS | clean | 0, 0, pass | 0, 0, pass | clean |
| Branch coverage | 90% | 98.5% | 98.8% | the same |
| Mutants caught, all and control | 85%, 70% | 93.3%, 90.0% | **83.3%** (open), 70.0% | the same |
| Die area (goal) | 11,450 um2 tile, 164,500 um2 top | 11,432 um2 | 164,229 um2 | the same |
| Equivalence of each netlist with the RTL | proved | sign-off's equiv and rtl checks pass; `make prove` EQUIVALENT | sign-off's equiv and rtl checks pass; `make prove` EQUIVALENT | the same |
| Cells after synthesis | about 320,000 in all (plan) | 48,398 | 45,439 of its own | the same |

Open, and why:

* The top's mutant draw over all modules catches 25 of 30 against 26, as in
  releases 1.1 to 1.2.1 (`signoff/pending`, a 'tool:' row, tried again with
  signoff 1.6d in the nineteenth run: at the top's size sign-off proves no
  mutant and tries no survivor). Every survivor is caught by its unit bench
  (`make check-mutants`). The top's record run is therefore SIGNOFF OPEN and
  its `--release` run SIGNOFF FAIL, and the top of release 1.2.2 is not signed
  off.
* The top's spares take 2.68% of its standard cells, over the 1% to 2%
  planned, for the reason given under release 1.2.
* The stages before the ECO still add hold cells judged through the plain
  views; the ECO judges them all again on flat figures and takes out those
  that flat setup cannot afford, but a stage's repair before it can spend
  setup there that the ECO then has to win back.
* The ECO moves only the late side of the input budgets to the flat mean
  arrival. Flat timing also reads the early side of the output budgets from
  that later reference, which is stricter for hold at the outputs; the flat
  check reads hold at +9.7 ps at FF over every end, outputs included.
* The mend is a new layout run of the top's ECO, with no ECO of metal or cells
  on the routed layout, so no ECO script or patch of this change is in the
  tree.

## Release 1.2.1

Release 1.2.1 is built from commit `9304e1a`; the commits after it change the
MBIST unit bench's reporting, `signoff/pending`, records and documents only.
The build started from a clean checkout of `4d09ce3` with `build/` empty, where
`make signoff SIGNOFF_ARGS=--record` built both levels and ran the tile's
sixteenth sign-off run, which ended SIGNOFF PASS; it was stopped before the
top's run, because the top's candidate runs had failed one item of the sdc
check (first no budget for `scan_en` in shift, then a budget of 0 ns, which
sign-off takes as one that helps). Commits `469d38c` and `9304e1a` gave
`scan_en` the scan data's budget in shift, which changed the top's constraint files, so `make flow` in the same
checkout synthesized and laid out the top again from its RTL, and the tile,
whose inputs had not changed, kept its layout. Both final DEFs came out byte
for byte as in the candidate runs before them. Then `signoff run
signoff/nbic_top.toml --record` (the top's eighteenth run) ended SIGNOFF OPEN
with only its mutant draw over all modules open, and `make checks` passed but
for the flat check. In the same checkout and build, `make views` passed, `make prove` found all ten netlists EQUIVALENT (`tools/prove-verdicts.txt`), `signoff run signoff/nbic_tile.toml --release` ended SIGNOFF PASS (28 checks, the record among them), and `signoff run signoff/nbic_top.toml --release` ended SIGNOFF FAIL with 29 checks passed, the record among them, and the mutant draw failed, since the release bars admit no pending row. `signoff lock` finds the 69 locked files equal to the project's own. Every figure below comes from these runs
(`runs/signoff-tile.rst`, sixteenth run; `runs/signoff-top.rst`, eighteenth
run; `runs/checks.rst` and `runs/reset-crossings.rst`), with excerpts in
`runs/signoff/`. A run of `.ci/run` on a clean clone of commit `ce2fdc2`
passed in 98 minutes, on a machine that was running sign-off beside it, rebuilt
both levels' final DEFs byte for byte equal to the release's, and proved all
ten netlists equivalent to the RTL.

What changed since release 1.2 (`runs/reset-crossings.rst`):

* The core side of the bridge keeps the acknowledge's tag and error out of the
  core reset, as it kept the read data. The fabric side reads them while its
  synchronized acknowledge is high, which lasts up to two fabric cycles after
  the reset has cleared the acknowledge, and a refused access whose tag was 0
  had then completed with OKAY and stale data.
* The March engines keep pass, fail and the failing address through the core
  reset (a clear or start still clears them), and the TAP captures a group's
  other fields only while its synchronized done is 1, and zeros otherwise. A
  capture within two TCK edges after a core reset had read done 1 with pass 0.
* The control and MBIST unit benches sweep a core reset over a refused access's
  acknowledge (both tags) and over a status capture after a passed run. On the
  RTL before the mend they found 42 to 43 of 483 accesses answered OKAY and 40
  of 61 captures reading done without pass; on the mended RTL none.
* The shift mode files of both levels leave `scan_en` free, so its paths to
  every scan flop's enable and every clock gate's test enable, the fabric's
  registers' included, are timed for setup and hold in sign-off and in the flat
  check. At the top it has the scan data's budget of half the shift period.
* The documents correct four statements that the design does not meet and give
  eleven rules where a reader looks for them (the interface, tile, notch
  section, allocator, control and test documents).

| Target | Limit | Tile, release 1.2.1 | Top, release 1.2.1 | Release 1.2 (tile, top) |
|---|---|---|---|---|
| Power at the sign-off workload (goal) | 22.6 mW tile, 277.0 mW top | 21.65 mW | 253.81 mW with the tiles | 21.65 mW, 254.02 mW |
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps | +2.1 ps (every mode) | 0.0 ps at lockup latch `scan_lockup_3_0`, which borrows; +20.5 ps or more between registers (every mode) | +2.1 ps, +1.5 ps |
| Hold at FF | 0 ps | +5.2 ps | +9.1 ps | +5.1 ps, +9.3 ps |
| `scan_en` in shift, setup at SS and hold at FF | 0 ps | +8,360 ps, +74.8 ps (5,841 ends) | +1,356 ps against a 5 ns budget, +51.7 ps (13,146 ends) | not timed |
| Flat setup and hold over both levels, every mode | 0 ps | | **setup -6.3 ps at SS** (miss, nine scan-in paths into tiles 1, 2, 3 and 5 in the 741 ps modes; +176.2 ps in shift); hold +9.7 ps at FF | setup 0.0 ps at a borrowing latch, hold +9.3 ps |
| Clock insertion from the port | 650 ps over both levels | 174.9 ps inside the tile | 428.9 ps at SS, 280.1 ps at FF (flat) | 429.9 ps, 279.3 ps |
| Clock skew | 120 ps over both levels | 30.9 ps | 81.9 ps at SS, 54.8 ps at FF (flat) | 82.0 ps, 50.9 ps |
| Port skew at port registers | 37.05 ps | 22.0 ps (every register now counts, as `scan_en` reaches them all) | 27.3 ps | 6.4 ps, 32.8 ps |
| SLVT share of cells | 28% | 24.5% | 14.0% | 24.5%, 12.7% |
| Hold buffers | under 7% of cell area | 0.78% | 2.56% | 0.78%, 2.30% |
| Tile utilization, spares counted | 68% (the project's check holds 2 points either way) | 69.1% | | 69.1% |
| Channels between tiles | 12 um | | 11.88 um | 11.88 um |
| Spares: groups, share of cells, farthest cell from a complete group | 20 um | 48, 1.18%, 18.5 um | 129, 2.67% (planned 1% to 2%), 19.9 um | 48, 125 groups |
| Scan through all 36 chains, BIST through the TAP, four-state reset, capture protocol | pass | pass | pass (36 chains, longest 3,282, 7 SRAMs in 3.7 us) | pass |
| Static IR drop at the simulated load | 0.4% tile, 2.0% top | 0.261% | 1.52% | 0.261%, 1.16% |
| Router DRC, DRC deck and LVS | clean | 0, 0, pass | 0, 0, pass | clean |
| Branch coverage | 90% | 98.5% | 98.8% | 98.5%, 98.8% |
| Mutants caught, all and control | 85%, 70% | 93.3%, 90.0% | **83.3%** (open), 70.0% | 93.3% and 90.0%, 83.3% and 70.0% |
| Die area (goal) | 11,450 um2 tile, 164,500 um2 top | 11,432 um2 | 164,229 um2 | the same |
| Equivalence of each netlist with the RTL | proved | sign-off's equiv and rtl checks pass; `make prove` EQUIVALENT | sign-off's equiv and rtl checks pass; `make prove` EQUIVALENT | the same |
| Cells after synthesis | about 320,000 in all (plan) | 48,398 | 45,439 of its own | 48,398, 45,115 |

The tile's layout is that of release 1.2 as far as its recorded figures go
(area, wire length, power and slack are equal), since neither its RTL nor its
layout inputs changed. Its record run counts 41,046 timed ends against 35,205
and 5 exceptions against 6, because the shift file no longer sets `scan_en`.
The top was laid out again for its new RTL, which moved its spare cover to 129
groups and its IR drop to 1.52%.

Open, and why:

* Flat timing misses setup at SS by up to 6.3 ps in func, capture, mbist and tap
  on nine scan-in paths from the top's `scan_in` ports into the first chain
  flops of tiles 1, 2, 3 and 5 (`signoff/pending`, row `flat_timing`). The
  top's sign-off reads the same paths at the tiles' pins through their timing
  views at +21.4 ps or more, 28.6 ps more than flat timing reads the worst of
  them, and the top's timing ECO trims hold cells only on ends within 10 ps of
  setup as the views give it, so it kept seven hold buffers on the worst path
  (+68 ps of hold at FF there). These paths carry scan data only in shift,
  where flat timing reads +176.2 ps, but the project times scan ports in every
  mode and this is a miss. Trimming those hold cells needs another layout run,
  which this release did not make; release 1.2.2 met it.
* The top's mutant draw over all modules catches 25 of 30 against 26, as in
  releases 1.1 and 1.2 (`signoff/pending`, a 'tool:' row, tried again with
  signoff 1.6d in the eighteenth run: at the top's size sign-off proves no
  mutant and tries no survivor). Every survivor is caught by its unit bench
  (`make check-mutants`). The top's record run is therefore SIGNOFF OPEN and
  its `--release` run SIGNOFF FAIL, and the top of release 1.2.1 is not signed
  off.
* The top's spares take 2.67% of its standard cells, over the 1% to 2%
  planned, for the reason given under release 1.2.
* The new layout needed no ECO of metal or cells, so no ECO script or patch of
  this change is in the tree.

## Release 1.2

Release 1.2 is built from commit `0cbc5cd`; the commits after it change
records, documents and the spare-cost report only. From a clean checkout of
`0cbc5cd` with `build/` empty, `make signoff SIGNOFF_ARGS=--record` rebuilt both
levels from the RTL (45 minutes for sign-off and checks after 24 minutes of
synthesis and layout). The tile's fifteenth sign-off run ended SIGNOFF PASS and
the top's seventeenth SIGNOFF OPEN with only its mutant draw over all modules
open, and `make checks` passed in the same run. In the same checkout and build,
`make views` and `make prove` passed (all ten netlists EQUIVALENT,
`tools/prove-verdicts.txt`), `signoff run signoff/nbic_tile.toml --release`
ended SIGNOFF PASS (28 checks, the record among them), and `signoff run
signoff/nbic_top.toml --release` ended SIGNOFF FAIL with 29 checks passed, the
record among them, and the mutant draw failed, since the release bars admit no
pending row. `signoff lock` finds the
74 locked files, now with `rtl/`, equal to the project's own. Every figure
below comes from these runs (`runs/signoff-tile.rst`, fifteenth run;
`runs/signoff-top.rst`, seventeenth run; `runs/checks.rst`, `runs/views.rst`
and `runs/spares.rst`), with excerpts in `runs/signoff/`. A run of `.ci/run` on a
clean clone of commit `a83189c` passed in 48 minutes, rebuilt both levels'
final DEFs byte for byte equal to the release's, passed the spare check and
its bad inputs, and proved all ten netlists equivalent to the RTL.

What changed since release 1.1 (`runs/spares.rst`; the floorplan document,
section Spare cells):

* Spare cells at both levels, placed by the layout flow (`flow/spares.tcl`),
  with no change of the RTL. A group holds 13 LVT cells: SDFHx1, NAND2, NAND3,
  NOR2, NOR3, AOI21, OAI21, XNOR2, INVx1 and INVx4, BUFx2 and BUFx4, and a
  TIELOx1 that holds every input of the group low. Outputs are open. The flop
  is on the ungated clock of its region and stitched into its chain in
  placement order. Cells are named `spare_<region>_g<NNN>_<kind>`, FIRM, and
  (flops aside) do-not-touch; `make spares-list` writes every group with its
  cells and places to `runs/spares-nbic_tile.txt` and `runs/spares-nbic_top.txt`.
* The groups cover every standard cell within 17.5 um of a group's centre
  after the first legalization, port buffer places included, and the top's
  north margin in full; a second pass after the clock tree covers the cells
  that the tree and the repairs add. The control units get a denser cover.
* `make check-spares` reads each level's final DEF: the groups by kind and
  region, every spare input on its group's tie net, every output open, every
  spare flop on a chain, a clock and the scan enable, and the largest distance
  from a standard cell to a complete group. `make check-spares-bad` shows it
  failing on a DEF with one group taken out and on one with a spare input left
  open. Both are in `make checks` and `make test`.
* The top's slew repair on the global routes keeps 25% of each limit in hand
  (15% before): the first top with spares failed sign-off's slew at two buffer
  inputs (328 and 324.7 ps against 320 ps).

| Spares | Tile | Top |
|---|---|---|
| Groups (base cover, control units, after the tree) | 48 (20, 28, 0) | 125 (95 with 28 in the north margin, 15, 15) |
| Cells, and share of the level's standard cells | 624, 1.18% | 1,625, **2.71%** (planned 1% to 2%) |
| Largest distance from a standard cell to a complete group (at most 20 um) | 18.5 um | 18.7 um |
| Cell area | 77.7 um2 (1.0% of the tile's cell area) | 202.3 um2 |
| Clock power at the workload (flops' own, and their clock pins' load) | 97.7 uW (82.1, 15.6) | 250.3 uW (209.7, 40.6) |
| Leakage | 0.76 uW | 1.99 uW |

The spare figures come from `make check-spares` and `make spare-cost` on the
release build; the clock pins' load is reckoned from the flops' Liberty pin
capacitance at TT, 0.7 V and 741 ps.

| Target | Limit | Tile, release 1.2 | Top, release 1.2 | Release 1.1 (tile, top) |
|---|---|---|---|---|
| Power at the sign-off workload (goal) | 22.6 mW tile, 277.0 mW top | 21.65 mW | 254.02 mW with the tiles | 21.36 mW, 251.14 mW |
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps | +2.1 ps (every mode) | +1.5 ps at lockup latch `scan_lockup_3_0`, a half-cycle scan path from spare flop `spare_grid_g080_sdff`; every other path +16.1 ps or more (every mode) | +2.2 ps, +36.0 ps |
| Hold at FF | 0 ps | +5.1 ps | +9.3 ps | +6.0 ps, +10.4 ps |
| Flat setup and hold over both levels, every mode | 0 ps | | setup 0.0 ps at SS at `scan_lockup_3_0`, which borrows 2.9 ps, +25.1 ps elsewhere; hold +9.3 ps at FF | +9.6 ps, +10.3 ps |
| Clock insertion from the port | 650 ps over both levels | 174.9 ps inside the tile | 429.9 ps at SS, 279.3 ps at FF (flat) | 430.2 ps, 280.1 ps |
| Clock skew | 120 ps over both levels | 30.9 ps | 82.0 ps at SS, 50.9 ps at FF (flat) | 78.5 ps, 50.8 ps |
| Port skew at port registers | 37.05 ps | 6.4 ps | 32.8 ps | 5.8 ps, 32.7 ps |
| SLVT share of cells | 28% | 24.5% | 12.7% | 23.7%, 24.4% |
| Hold buffers | under 7% of cell area | 0.78% | 2.30% | 0.63%, 2.42% |
| Tile utilization, spares counted | 68% (the project's check holds 2 points either way) | 69.1% | | 68.4% |
| Channels between tiles | 12 um | | 11.88 um | 11.88 um |
| Scan through all 36 chains, BIST through the TAP, four-state reset, capture protocol | pass | pass | pass (36 chains, longest 3,281, 7 SRAMs) | pass |
| Static IR drop at the simulated load | 0.4% tile, 2.0% top | 0.261% | 1.16% | 0.288%, 1.21% |
| Router DRC, DRC deck and LVS | clean | 0, 0, pass | 0, 0, pass | clean |
| Branch coverage | 90% | 98.5% | 98.8% | 98.5%, 98.8% |
| Mutants caught, all and control | 85%, 70% | 93.3%, 90.0% | **83.3%** (open), 70.0% | 93.3% and 90.0%, 83.3% and 70.0% |
| Die area (goal) | 11,450 um2 tile, 164,500 um2 top | 11,432 um2 | 164,229 um2 | the same |
| Equivalence of each netlist with the RTL | proved | sign-off's equiv and rtl checks pass; `make prove` EQUIVALENT | sign-off's equiv and rtl checks pass; `make prove` EQUIVALENT | the same |

Sign-off's structure and equivalence checks read the spares without an entry:
no constant output, unread input or unmatched register is reported for them,
so no row names a spare, and none was added. The top's SLVT share is 12.7%
against 24.4% in release 1.1; that figure was not studied further, as it is
well within the limit.

Open, and why:

* The top's spares take 2.7% of its standard cells, over the 1% to 2% planned.
  The top's logic lies in a strip 976 um long and 59 um high and in the north
  margin's rows, 948 um long and 2 um high, where a disk of 17.5 um reaches
  little area; the reach rule alone takes 110 groups (2.4%), and the control
  units' cover adds 15 more. The tile, with 1.18%, is within the plan.
* The top's mutant draw over all modules catches 25 of 30 against 26, as in
  release 1.1 (`signoff/pending`, a 'tool:' row, tried again with signoff
  1.6d: at the top's size sign-off proves no mutant and tries no survivor).
  Survivor 11 changes no output from a start of zeros, and survivor 9 needs a
  faulty SRAM, which the locked bench does not inject. Every survivor is
  caught by its unit bench (`make check-mutants`). The top's record run is
  therefore SIGNOFF OPEN and its `--release` run SIGNOFF FAIL on that item
  alone, and the top of release 1.2 is not signed off.
* The top's setup margin at SS is +1.5 ps, on a half-cycle scan path from a
  spare flop through five slew buffers to a lockup latch, which the flat run
  reads with 2.9 ps borrowed. The scan wire from that spare flop to the latch
  takes five slew buffers; the chain order that the stitching gave it was not
  revised.

## Release 1.1

Release 1.1 is built from commit `655c5f9`; the commits after it change
records and notes only, and its design, constraints and flow are those of
commit `dbe9469`. From a clean checkout of `655c5f9` with `build/`
empty, `make signoff SIGNOFF_ARGS=--record` rebuilt both levels from the RTL
(45 minutes), and both final DEFs came out byte for byte as in the candidate's
runs before it. The tile's fourteenth sign-off run ended SIGNOFF PASS, and the
top's sixteenth SIGNOFF OPEN with only its mutant draw over all modules open.
In the same checkout and build, `make checks`, `make views` and `make prove`
passed (all ten netlists EQUIVALENT, `tools/prove-verdicts.txt`), and
`signoff run signoff/nbic_tile.toml --release` ended SIGNOFF PASS (28 checks,
the record among them), while `signoff run signoff/nbic_top.toml --release`
ended SIGNOFF FAIL with 29 checks passed, the record among them, and the mutant
draw failed, since the release bars admit no pending row. `signoff lock` finds
the 21 locked files equal to the project's own. Every figure below comes from
these runs (`runs/signoff-tile.rst`, fourteenth run; `runs/signoff-top.rst`,
sixteenth run; `runs/checks.rst`, `runs/flat-timing.rst` and `runs/views.rst`,
section on release 1.1), with excerpts in `runs/signoff/`.

What changed since release 1.0.1 (`runs/power.rst`):

* Clock gates through `nbic_clock_gate`, with `scan_en` as the test enable: 15
  more in the tile (coefficient sets, tracking and lookup steps, radius powers,
  sequencer, register file, meter snapshots) and 23 in the top's logic (tile
  bus fields, MBIST sequence and engines, polyphase sums, monitor control,
  allocator), each open in every cycle in which its registers may load. Each
  of the seven SRAMs is clocked only on the edges with an access. The unit
  documents give every gate and its enable.
* The tile's layout takes the top's multicycle from `scan_en` (the gates'
  test enables had pulled the whole `scan_en` tree into a 741 ps race that no
  mode has, and the tile had grown to 70.7% utilization).
* The top's flow keeps the SRAM clock scheme with the gate beside each SRAM,
  keeps the MBIST selects on the free clock (port skew in capture), keeps a
  slew margin and strong buffers on `test_mode`'s tree, and makes clock leaves
  that the routes left slow stronger in its timing ECO.
* `make check-enable-mutants` (122 mutants on the gates' enables, all caught
  or shown equivalent) and `make power-groups` (power by register group before
  and after, `runs/power-groups.rst`) are new.

| Target | Limit | Tile, release 1.1 | Top, release 1.1 | Release 1.0.1 (tile, top) |
|---|---|---|---|---|
| Power at the sign-off workload (goal) | 22.6 mW tile, 277.0 mW top | 21.36 mW | 251.14 mW with the tiles (80.26 mW of its own) | 25.18 mW, 307.95 mW |
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps | +2.2 ps (every mode) | +36.0 ps (every mode) | +3.7 ps, +26.9 ps between registers |
| Hold at FF | 0 ps | +6.0 ps | +10.4 ps | +6.9 ps, +9.9 ps |
| Flat setup and hold over both levels, every mode | 0 ps | | setup +9.6 ps at SS, hold +10.3 ps at FF | +18.8 ps, +9.7 ps |
| Clock insertion from the port | 650 ps over both levels | 175.4 ps inside the tile | 430.2 ps at SS, 280.1 ps at FF (flat) | 411.1 ps, 279.6 ps |
| Clock skew | 120 ps over both levels | 26.0 ps | 78.5 ps at SS, 50.8 ps at FF (flat) | 86.1 ps, 68.6 ps |
| Port skew at port registers | 37.05 ps | 5.8 ps | 32.7 ps | 6.6 ps, 21.0 ps |
| SLVT share of cells | 28% | 23.7% | 24.4% | 23.4%, 23.4% |
| Hold buffers | under 7% of cell area | 0.63% | 2.42% | 0.80%, 2.42% |
| Tile utilization | 68% | 68.4% | | 69.2% |
| Channels between tiles | 12 um | | 11.88 um | 11.88 um |
| Scan, BIST through the TAP, four-state reset, capture protocol | pass | pass | pass (36 chains, 7 SRAMs) | pass |
| Static IR drop at the simulated load | 0.4% tile, 2.0% top | 0.288% | 1.21% | 0.334%, 1.84% |
| Router DRC, DRC deck and LVS | clean | 0, 0, pass | 0, 0, pass | clean |
| Branch coverage | 90% | 98.5% | 98.8% | 100%, 99.4% |
| Mutants caught, all and control | 85%, 70% | 93.3% in the release run (96.7% in the fourteenth), 90.0% | **83.3%** (open; FAIL in the release run), 70.0% | 96.7% and 90.0%, 90.0% and 80.0% |
| Die area (goal) | 11,450 um2 tile, 164,500 um2 top | 11,432 um2 | 164,229 um2 | the same |
| Equivalence of each netlist with the RTL | proved | sign-off's equiv and rtl checks pass; `make prove` EQUIVALENT | sign-off's equiv and rtl checks pass; `make prove` EQUIVALENT | the same |
| Cells after synthesis | about 320,000 in all (plan) | 48,398 | 45,115 of its own, about 432,000 in all | 47,788, 44,272 |

The records are `runs/power.rst`, `runs/power-groups.rst`,
`runs/signoff-tile.rst` (thirteenth and fourteenth runs), `runs/signoff-top.rst`
(thirteenth to sixteenth runs), `runs/flat-timing.rst`, `runs/checks.rst` and
`runs/views.rst` (release 1.1), and `runs/enable-mutants.rst`, with excerpts in
`runs/signoff/`. The tile's draw over all modules moves between 29 and 28 of
30 from run to run, as sign-off's proof of one mutant ends near its CPU limit;
both pass. In both levels' runs sign-off's rtl check notes that some compare
points rest on random cycles rather than a proof (264 of 18,219 in the tile,
1,071 of 41,490 in the top); `make prove` proved every netlist in full.
`make floorplan-check` and `make early` (sign-off's early checks of both
placed layouts) pass in the same build. A run of `.ci/run` on a clean clone of commit `6a0aecd` passed
in 38 minutes, rebuilt both levels' final DEFs byte for byte equal to the
release's, and proved all ten netlists equivalent to the RTL.

Open, and why:

* The top's mutant draw over all modules catches 25 of 30 against 26
  (`signoff/pending`, a 'tool:' row). The gates add enable logic that only
  power shows, and the top-level bench is locked. Sign-off replaces a mutant
  that changes no output, which covers such enables, but at the top's size it
  proves none; survivor 11 (the MBIST sequence gate's reset term inverted)
  changes no output from a start of zeros (from a random power-up state it
  could leave the sequence registers unreset, which the MBIST unit bench's
  check that the sequence clock runs in every reset edge catches). Survivor 9
  needs a faulty SRAM,
  which the bench does not inject. Every survivor of both draws is caught by
  its unit bench (`make check-mutants`), and every enable mutant by
  `make check-enable-mutants`. The control draw passes at its bar, 14 of 20.
* The top's `--release` run ends SIGNOFF FAIL on that draw, so the top of
  release 1.1 is not signed off, and its hand-off views, though built and read
  back, are not handed off as signed off. The tile's are.

## Release 1.0.1

Release 1.0.1 is commit `d92093e`, the last signed-off release. Both levels are **signed off**: from a
clean checkout of commit `f61bd91` with `build/` empty, `make signoff
SIGNOFF_ARGS=--record` rebuilt both levels to GDS, byte for byte the layouts of
release 1.0, and the tile's and the top's twelfth whole sign-off runs ended
SIGNOFF PASS in every mode, with every one of the project's own checks passing.
`make views` then built every hand-off view in a fresh checkout beside that
build, with no layout stage run again, and read each back, and `signoff run
signoff/nbic_tile.toml --release` and `signoff run signoff/nbic_top.toml
--release` in the same checkout both ended SIGNOFF PASS. `d92093e`
follows `f61bd91` with records and notes only. The testbench and its vectors
(`tb/`, and the bench's files in `tests/cases/`) are among the locked files,
and `signoff lock` finds all 21 equal to the project's own. `signoff/pending`
is empty. NOTCHES is 1, chosen by the trial synthesis (`runs/synthesis.rst`),
so each chain cancels one interferer.

What changed since release 1.0, none of it in the layout:

* `make check-flat` times every mode (func, capture, shift, mbist and tap) over
  both levels, setup and hold at SS and FF, with the same limits as before, and
  every mode passes. `make check-flat-cut` shows it failing on shift
  constraints with the period cut to 200 ps (`runs/flat-timing.rst`).
* The flat run of the top had read the outputs 35 to 53 ps below sign-off. The
  two timers read an output budget against a `-reference_pin` differently:
  sign-off's timer takes the pin's late arrival for setup, on the data's side,
  where a capture clock would take its early one, which is optimistic by the
  derate spread on the reference's latency. The corner's plain constraints now
  hold every budget as the number that sign-off reads, so the plain SDC, the
  top's model and sign-off agree within 5.4 ps on every port group at SS and
  FF, outputs included, and the read-back holds the output groups to the flat
  run (`runs/views.rst`, section Output budgets in two timers).
* The views' rules follow content, not file dates, so a fresh checkout beside a
  kept build writes no view and runs no layout stage again
  (`runs/views.rst`, section Views that follow content).
* The top's setup margin in capture is given in full: the lockup latch that
  reads 0.0 ps borrows 6.9 ps and hands it to a path with +50.6 ps, and the
  worst path between registers has +26.9 ps (`runs/signoff-top.rst`, twelfth
  run).

The records are `runs/signoff-tile.rst` and `runs/signoff-top.rst` (twelfth
runs and release runs), `runs/checks.rst`, `runs/flat-timing.rst` and
`runs/views.rst`, with excerpts in `runs/signoff/`. Every figure below comes
from the twelfth runs and the checks and views that followed them.

| Target | Limit | Tile | Top | Runs |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps | +3.7 ps (every mode) | +26.9 ps between registers in every mode; in capture the lockup latch `scan_lockup_3_1` borrows 6.9 ps, so sign-off records 0.0 ps there, and the path out of it keeps +50.6 ps | signoff-tile, signoff-top (twelfth runs) |
| Hold at FF | 0 ps | +6.9 ps (every mode) | +9.9 ps (every mode) | signoff-tile, signoff-top (twelfth runs) |
| Clock insertion from the port | 650 ps over both levels | 167 ps inside the tile | 411.1 ps at SS, 279.6 ps at FF, to every register of both levels (flat) | check-flat (twelfth run) |
| Clock skew | 120 ps over both levels | 14.3 ps | 86.1 ps at SS, 68.6 ps at FF over both levels (flat) | check-flat (twelfth run) |
| Flat setup and hold over both levels, every mode | 0 ps | | every mode: setup +18.8 ps at SS (+0.0 ps at the borrowing latch in capture, +37.7 ps on the paths out of the latches), hold +9.7 ps at FF | check-flat (twelfth run) |
| Port skew at port registers | 37.05 ps | 3.0 to 6.6 ps | 21.0 ps at most, in func and capture at SS | signoff-top (twelfth run) |
| SLVT share of cells | 28% | 23.4% | 23.4% | check-slvt (twelfth run) |
| Hold buffers, split by R12 | under 7% of cell area | 0.80% | 2.42% (SRAM 0.01%, boundary 1.65%, scan 0.28%, other 0.48%) | check-holdbuf (twelfth run) |
| Tile utilization | 68% | 69.2% | | check-util (twelfth run) |
| Channels between tiles | 12 um | | 11.88 um | check-channels (twelfth run) |
| Scan chains within 5% of the mean | 5% | 4 chains of 1,444 | 4 own chains of up to 3,245; all 36 shift on the final netlist | check-scan (twelfth run) |
| BIST through the TAP on the final netlist | pass | | all 7 SRAMs pass in 3.7 us | check-bist (twelfth run) |
| No control output unknown after reset | pass | 1,766 samples, none unknown on the RTL and the netlist | | check-xprop (twelfth run) |
| Tester protocol of the capture multicycle | pass | | held and strobed as required; both bad-input runs fail | check-capture (twelfth run) |
| Static IR drop at the simulated load | 0.4% tile, 2.0% top | 0.334% at 25.2 mW | 1.66% on VDD, 1.84% on VSS at 308.0 mW | signoff-tile, signoff-top (twelfth runs) |
| Throughput of the eight chains | 16 samples a cycle | 16 (bench, RTL) | | sign-off bench (twelfth runs) |
| Router DRC, DRC deck and LVS | clean | 0, 0, pass | 0, 0, pass | signoff-tile, signoff-top (twelfth runs), DRC draws (`runs/drc-windows.rst`) |
| Branch coverage | 90% | 100% | 99.4% (lines 99.2%) | signoff-tile, signoff-top (twelfth runs) |
| Mutants caught, all and control | 85%, 70% | 96.7%, 90.0% | 90.0%, 80.0% | signoff-tile, signoff-top (twelfth runs); survivors in `doc/verification.rst` |
| Die area (goal) | 11,450 um2 tile, 164,500 um2 top | 11,432 um2 | 164,229 um2 | goals check (twelfth runs) |
| Equivalence of each netlist with the RTL | proved | sign-off's equiv and rtl checks pass | sign-off's equiv and rtl checks pass | signoff-tile, signoff-top (twelfth runs); the project's own proofs, all ten EQUIVALENT in a CI run of commit `d92093e`, are in `tools/prove-verdicts.txt` |
| Hand-off views read back | every view | abstract, labels, 3 models, plain SDC | abstract, labels, 3 models within 5.4 ps of sign-off and 3.1 ps of the flat run on every port group, outputs included, plain SDC | `make views` (`runs/views.rst`) |
| Cells after synthesis | about 320,000 in all (plan) | 47,788 | 44,272 of its own, about 426,000 in all | sign-off size check (twelfth runs) |

The tile's IR drop, port and clock skew, coverage and mutant figures were read
from its release run, which ran on the same layout after the twelfth run and
took the place of its report; both runs recorded the same 15 figures.

A run of `.ci/run` on a clean clone of commit `d92093e` (release 1.0.1) passed
in 38 minutes, rebuilt both levels' final DEFs byte for byte equal to the
released ones and proved all ten netlists equivalent to the RTL. The tile's layout is bit for bit that of its
seventh to twelfth runs, and the top's that of its eleventh and twelfth. Release
1.0 (commit `cf3b1fe`) changed the top's clock: the test clock multiplexer sits
beside the fabric's registers, and the core's tree waits behind delay buffers
at its root for the tiles' tree, which took port skew in capture from 72.1 ps
to 21.0 ps (`runs/signoff-top.rst`, eleventh run). The records of the earlier
closure work are `runs/flat-timing.rst`, `runs/signoff-tile.rst` (the router's
hold reading, which was its own error), `runs/mutants-top.rst`,
`runs/twiddle-rom.rst` and `runs/drc-windows.rst`.

Weaknesses that are known and not yet answered: 10 allocator arms need a
second notch section, which NOTCHES = 1 leaves out (`runs/coverage-top.rst`). The spare flops are
left free of the do-not-touch mark, because the tree builder must connect
them, so only `make check-spares`, which checks every spare's cell on the
final layout, keeps a later repair from resizing one. The spare groups cover
the cells as placed in this release: a later change that adds cells far from
every group is caught by the same check, not prevented.
Three mutants of all and four control mutants survive the top's bench and two
control mutants the tile's, because no port of the level can see them; unit
benches catch all nine (`make check-mutants`), one of them, the tile's 99,
only by comparing the notch's next coefficient set with the model. The tile's
survivor 11 of all can't change any result and is listed with its reason
(`doc/verification.rst`). The AHB ports' four-cycle multicycle in capture mode
rests on the tester holding the bus, which `make check-capture` checks in
simulation of one capture sequence, not for every tester program. The IR
margin at the top rests on the delay line's register file sitting midway
between bump columns with a grid of its own. The DRC deck runs on a sample of
windows: 346 of the top's 1,728 in each draw. Sign-off's timer reads an output
budget against its reference register on the data's side, which is optimistic
by the derate spread on that register's clock path (51 ps at SS, 31 ps at FF);
sign-off can't be told otherwise, so `make check-flat`, which reads those
budgets as a capture clock, stands in for the conservative reading, and the
outputs pass there (worst +78.7 ps of setup at SS, +29.8 ps of hold at FF,
`runs/views.rst`). The mode SDC views keep the reference pin, as sign-off's
constraints do, so a timer of the second kind reads their outputs lower by the
same spread; the corner's func constraints hold numbers and read alike in
every timer.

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

Release 1.1 changed the RTL for power, with the power report as the reason
(`runs/power.rst`): the clock gates of both levels and of the SRAMs, with the
unit benches' checks on each gate. The MBIST selects went back to the free
clock because the sign-off of the gated top failed port skew in capture on
them (`runs/signoff-top.rst`, thirteenth run).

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
| `flow/` | floorplan, grid, placement, scan, spare cell, clock, routing and timing ECO scripts of both levels |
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
| `make test` | the CI test: lint, the bench at both levels with the tile's coverage and the top's mutants, the unit benches and the survivor check below, the flow of both levels at full size through detailed routing, the top's timing ECO and GDS, the flow check (slack, router violations and wiring faults that `signoff/pending` does not list, and the IR-drop sources), early sign-off of every mode on the final layouts (constraints, unconstrained ends, exceptions that match nothing), the floorplan and scan check, the spare check with its bad inputs, and the equivalence proofs of each level's last netlist |
| `make unit` | the unit benches of every block (`tests/`), in Verilator and in the four-state simulator |
| `make check-mutants` | each survivor of the tile's and the top's mutant checks that an output or the unit bench's model comparison can see, applied to a copy of the RTL, where its unit bench must fail, while every such bench passes on the RTL |
| `make check-enable-mutants` | every clock gate's enable stuck at 1, at 0 and without each OR term, applied to a copy of the RTL, where its unit bench must fail or, for a listed equivalent term, pass with the same gate figures; `check-enable-mutants-bad` shows it failing on a mutant that changes nothing |
| `make power-groups POWER_BEFORE=DIR` | power by register group of the sign-off runs in `build/signoff` against those in DIR, into `runs/power-groups.rst`; `power-groups-bad` shows it failing on a run with a register missing |
| `make synth` | synthesis of both levels |
| `make flow` | both levels through the last stage that the flow has |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make views` | after `make signoff`: the hand-off views in `build/views` with a manifest (GDS, LEF and netlist of both levels, SPEF of both levels at SS, TT and FF from sign-off's extraction, Liberty models of both levels at SS, TT and FF, plain SDC of every mode, and the top's func constraints of each corner with the budgets as numbers), then their read-back (`make check-views`); views are written again only when a layout or the content of their inputs changes |
| `make checks` | the project's own checks on the final layouts (`checks/`); flat timing reads the outputs of the sign-off runs and times every mode, and `check-flat-cut` shows it failing on a bad input |
| `make pictures` | the layout pictures in `runs/` |
| `make check-spares` | the spare groups of both final layouts: groups by kind and region, ties, open outputs, chains, clocks, scan enable and the largest distance from a standard cell to a complete group; `check-spares-bad` shows it failing on two broken copies of the tile's DEF |
| `make spares-list` | every spare group with its cells and places, into `runs/spares-nbic_tile.txt` and `runs/spares-nbic_top.txt` |
| `make spare-cost` | after `make signoff`: the spares' area, clock power and leakage from the sign-off power runs |

CI runs `.ci/run`, which calls `make test`. The sign-off command is the
project's sign-off, and only its SIGNOFF PASS counts as signed off. Tool
versions, and which tool runs each step, are in `tools/README.rst`.
