# Embothrium-PLT

Embothrium-PLT (`plt_search`) is the palette-mode rate-distortion search engine
of a VVC screen-content encoder. For each 4:4:4, 10-bit coding unit of 8x8 to
32x32 samples it builds a palette of up to 31 colors with predictor reuse, maps
every sample to its nearest entry or to escape, searches both traverse scans
with a four-state trellis priced by CABAC bin costs, and returns the cheaper
scan's palette, runs, indices, escape levels, updated predictor and cost. The
block is built flat in ASAP7 at 900 MHz with twelve SRAM macros and its own
power grid up to M9.

![Routed layout](doc/img/routed.png)

## Release 1.1 (clock power): in progress

Release 1.1 is to cut the clock network's power at the peak workload by at
least 25% (at most 7.8 mW against release 1.0.1's 10.38 mW at TT with the
final parasitics, the block's total at most 33.1 mW) with every other target
still met. The split of release 1.0.1's clock power and the trials are in
[runs/backend_6.rst](runs/backend_6.rst). Commit 3a8b29d sizes the clock
tree's buffers to their loads and balances with BUFx2 chains up to 30 ps
short of the latest arrival; on the release placement its global route
estimate is 7.55 mW against 10.69 mW for route-6's flow (run cts-8, trial 13).
Its release run from a clean checkout has not ended, so release 1.1 is not
signed off, and the figures below are release 1.0.1's. The power check
(`check-power`, among the own checks of `make signoff`) holds the two power
targets against the sign-off run's report.

## Release 1.0.1

Release 1.0.1 of the block is signed off as the requirements (Verification
and sign-off) define it: one `make signoff` from a clean checkout of commit
8c4967c with an empty build folder rebuilt the design to GDS and the hand-off
views (run route-6, started 06:53, 164 minutes to the end), ended
`SIGNOFF PASS` in sign-off (run signoff-6, 29 checks passed, 5 not
applicable), and every one of the project's own scripts passed on the final
database, each also failing on its bad input; make ended without an error.
The release bars pass on the same build:
`signoff run signoff/plt_search.toml --release` ended `SIGNOFF PASS`
(run release-6). Nothing stands in [signoff/pending](signoff/pending).

Release 1.0.1 is commit ed641e1. It is rebuilt by

    git checkout ed641e1 && make signoff

Its build is that of 8c4967c, from which route-6 ran: the commits after
8c4967c change documents, run records and the pending list only. Later
commits add records only.

Release 1.0.1 closes the miss that release 1.0 left: the clock script found
three core clock tree buffer inputs over 60 ps in route-4 (65.1 ps at TT,
70.0 ps at SS). Two causes were found and fixed in the clock tree stage
([runs/backend_5.rst](runs/backend_5.rst)): the global router had moved 23
clock nets above the leaves from M6 and M7 to M4 and M5 where their buffers
sat under the power straps, and a tree driver legalized beside the map_v
macros kept four loads 65 to 72 um away on their far side. In route-6 no
tree pin is over 60 ps (worst 53.4 ps at SS, at a register clock pin; 45.7
ps at a tree buffer input), and the latest register arrival at SS fell from
326.8 to 299.4 ps. The clock script now also measures every sink in the scan
shift mode.

Release 1.0 (build route-4, rebuilt by `make signoff` from commit 50d517e)
ended `SIGNOFF PASS` in sign-off but was not signed off by that definition,
since the clock script failed on those three pins.

## Targets and results

Figures are from build route-6 and its sign-off run signoff-6, unless a row
names another run; release 1.0's figures (route-4, signoff-4) are in
brackets where they differ. The records are
[runs/backend_5.rst](runs/backend_5.rst) and
[runs/paths_signoff6.rst](runs/paths_signoff6.rst).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS, 5% OCV | 1.111 ns, slack >= 0 | +16.7 ps (func and mbist), +542.6 ps (scan_shift) [+16.2, +548.0] | signoff-6 |
| setup at TT and FF | slack >= 0 | +180.4 ps TT, +243.7 ps FF (func); +280.1 and +415.3 ps (mbist); +667.0 and +736.7 ps (scan_shift) | signoff-6 |
| hold at SS, TT and FF | slack >= 0 | +22.0 ps SS, +12.1 ps TT, +2.1 ps FF in every mode [+25.6, +19.8, +10.1] | signoff-6 |
| sustained 32x32 interval | 2,300 cycles | 1,885 (peak workload), 1,885 (all escape) | signoff-6 bench |
| sustained 16x16 interval | 650 cycles | 519 | signoff-6 bench |
| mapper width | 16 to 32, planned 32 | 32 | `runs/map_width.rst` |
| placed cells | about 50,000 (estimate) | 99,715 routed [99,953] | signoff-6 |
| synthesized cells | at most 150,000 | 96,346 (89,252 logic) | signoff-6 |
| proof against the RTL | every register, output and macro input | `rtl` passes | signoff-6 |
| clock insertion at SS | at most 350 ps | 237.7 to 299.4 ps, register mean 282.1 ps [259.8 to 326.8] | clock script on route-6 |
| clock skew | at most 80 ps | 30.9 ps SS, 25.6 ps FF (registers) [38.3, 30.0] | clock script on route-6 |
| port registers from the mean arrival | within 50 ps | 11.0 ps SS, 9.5 ps FF | signoff-6 |
| clock slew | at most 60 ps at TT on every pin of both trees | 40.6 ps on the 14,218 register, gate and macro clock pins (`clocks`); 0 of 16,648 tree pins over 60 ps at SS, TT or FF in every mode, worst 53.4 ps SS and 40.6 ps TT (register clock pin), 45.7 ps SS and 39.8 ps TT at a tree buffer input [3 pins over, 70.0 ps SS, 65.1 ps TT] | signoff-6, clock script on route-6 |
| slew limit | 320 ps | 0 pins over (worst 312.1 ps at SS) | signoff-6 |
| hold buffers | | 1,809 (277 placement, 1,458 global route, 74 ECO) [2,088] | route-6 |
| clock network power | | 10.4 mW [10.2 mW] | signoff-6 |
| SLVT share | at most 28% | 12.9% of cells (own check on the final database) | route-6 |
| utilization | 52% | 51.95% placed (own check), 53.5% routed | route-6, signoff-6 |
| outline | 3:2, long side east-west, 47,526 um2 | 267 x 178 um, 47,526 um2 (goal met) | signoff-6 |
| signal layers | M1 to M7 | M2 to M7; clock nets above the leaves on M6 and M7 (none below M6 at global route); M8 and M9 power only | route-6 |
| DRC | no violation | 0 markers of the 258 judged rules in the 98 of 486 windows that the deck ran on, and on a second draw of 98 windows (seed 2); 66,774 markers in 18 rules that stock blocks break too are not judged; macros are taken as their LEF pins | signoff-6, drc-6 seed 2 |
| LVS | no mismatch | 0 opens, 0 shorts | signoff-6 |
| static IR drop | 2.4% at the workload's power | 1.51% (VSS 10.6 mV; VDD 6.14 mV), fed at the 24 bumps; 13.25 mV (VSS) and 7.67 mV (VDD) at 1.25 times the power, against 21 mV | signoff-6 |
| power at 900 MHz, peak workload | | 35.7 mW (15.6 mW macros, 10.4 mW clock), activity from 24,641 to 35,110 ns of the 32x32 workload run; macro power is the stated estimate | signoff-6 |
| coverage | 90% of lines and branches | 99.9% and 99.9% (`coverage`) | signoff-6, and CI |
| mutants | 26 of 30, 14 of 20 | 93.3% and 90.0% killed (`mutants`) | signoff-6, and CI |
| memory BIST faults | each macro | 24 planted faults, each failing the mbist run with its macro named (`faults` passes) | signoff-6 |

## Status

The block is signed off: run signoff-6 ended `SIGNOFF PASS`, with `slack`,
`clocks`, `electrical`, `routing`, `drc`, `lvs`, `parasitics`, `power`, `ir`,
`rtl`, `gatesim`, `faults` and the goal on the die area passing, and the
project's own checks on route-6's final database passed: scan shift through
all 16 chains (14,211 flops), four-state reset of the RTL and the netlist,
the clock script in every mode at SS, TT and FF, SLVT share and utilization.
Each own check's bad input fails it as it should (`own-checks-bad`). The
hand-off views in `build/handoff/` were built by the same run.

The clock script reads clock gate views whose CLK-to-GCLK arcs keep no
condition (`scripts/clock_gate_views.py`), so that in the scan shift mode it
measures insertion and skew at every sink (it had left the 14,112 sinks
behind held-open gates without an arrival), and it fails on any sink without
one (bad input `tests/cases/clock_gate_arc_disabled.sdc`).

**RTL freeze.** The RTL is frozen at commit 61b1172 (the last change to
`rtl/`). A later RTL change needs a reason from a report, a review or a
failing test. The outline is fixed at 267 x 178 um (3:2, long side
east-west, die area 47,526 um2), sized from the placed design so that
standard cells, taps and macros fill 52% of the core.

Closed:

- The specification, the interface, the reference model and the review table
  (DR-1 to DR-16), with a covering test or run for each finding.
- The full RTL at `MAP_WIDTH` 32, and the testbench: ten runs, all passing on
  the RTL, the synthesized and the final netlists; coverage and mutants run in
  CI.
- The final netlist is proved against the RTL (`rtl`): synthesis keeps every
  register as a flip-flop of its own name.
- Timing in every mode and corner after extraction: setup +16.7 ps at SS,
  hold +2.1 ps at FF.
- Clock trees: no pin of either tree over 60 ps of slew at SS, TT or FF in
  any mode (worst 53.4 ps at SS), insertion 299.4 ps at the latest (50.6 ps
  under the limit), skew 30.9 ps (49 ps under), port registers within 11 ps
  of the mean. Buffers on clock nets above the leaves stand clear of the M6
  and M7 straps, so that those nets stay on M6 and M7; tree groups are split
  at macros; far balancing chains start beside their driver.
- Routing, DRC and LVS clean; no pin over the slew or capacitance limit. The
  enable nets of copied clock gates and the scan enable get buffer trees at
  the clock tree stage.
- Hold repair: scan chains stitched in clock tree order and one repair at
  global route, 1,809 hold buffers against 2,088 in route-4 and 15,528 in
  route-2.
- Memory BIST covers each of the twelve macros: 24 planted faults, each named
  in BIST_STATUS ([runs/mbist_faults.rst](runs/mbist_faults.rst)); the
  gate-level mbist run passes on route-6's final netlist from three seeds
  and all ones (signoff-6).
- The IR drop report ([doc/ir_report.rst](doc/ir_report.rst)), the
  integration notes and figures, and the timing models against the block
  ([runs/model_compare.rst](runs/model_compare.rst), within 0.7 ps at SS and
  0.5 ps at FF on 33 arcs), generated by `make docs` from signoff-6 and
  route-6. Static drop is 6.14 mV on VDD and 10.6 mV on VSS, 7.67 and 13.25
  mV at 1.25 times the workload's power, against 21 mV. Scan chains hold
  14,211 of the 14,218 flops (the 7 left off are synchronizer and reset
  synchronizer stages), and 14,161 flops sit behind clock gates.

Open:

- Timing, power and IR drop through the macros rest on their typical-only
  Liberty and the specification's power estimates; the macros' GDS cells are
  empty.
- The design has about 100,000 placed cells against the 50,000-cell estimate
  (see `runs/map_width.rst`).
- Hold at FF after extraction is +2.1 ps (side_data[46] to
  side_pred_write_data[46]), against +10.1 ps in route-4: met, with less
  margin for the chip's own variation.
- The DRC deck judged two draws of 98 of the 486 windows of route-6's GDS
  (the run's own and seed 2; route-4 was also clean on seeds 2 and 3); the
  18 rules that stock blocks break are not judged.
- `make signoff` from the release commit itself was not run again; route-6
  ran from 8c4967c, and the later commits change no input of the build.

## Using the repository

The specification is [doc/spec.rst](doc/spec.rst), the ports, packets,
registers and resets are in [doc/interface.rst](doc/interface.rst), the
integration notes are in [doc/integration.rst](doc/integration.rst), and the
review findings with the runs that cover them are in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `plt_search` |
| `sim/` | simulation models of the five macro types |
| `tb/` | self-checking testbench, ten runs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench inputs and expected results, and bad inputs for the project's checks |
| `constraints/` | SDC by mode (`func`, `scan_shift`, `mbist`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records, and the figures of the last recorded sign-off run |

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the model's unit tests, the case generator check, the four-state
reset simulation of the RTL, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through global placement with its setup
and floorplan checks and their bad inputs, and the early sign-off of the
placed database.

Other targets:

| command | result |
| --- | --- |
| `make place` | placed database, `build/flow/5_2_place.odb` |
| `make route` | clock trees, global and detailed routing, `build/flow/7_2_route.odb` |
| `make` | everything to the hand-off views in `build/handoff/` |
| `make signoff` | the hand-off views, then the whole sign-off and the project's own checks |
| `make docs DOCS_RUN=... DOCS_BUILD=...` | the IR drop report, the integration figures and the timing model comparison, from a sign-off run and its build |
| `make clock-power POWER_ODB=... POWER_SPEF=... POWER_REPORT=...` | power by group and the clock network by part and by clock gate, at TT with a sign-off run's activity (`scripts/clock_power.tcl`; an empty `POWER_SPEF` estimates from placement) |

A full `make signoff` from a clean checkout took 164 minutes in run route-6:
the flow's stages 121 minutes (detailed routing 37 minutes on 10 threads,
each ECO route about 21 minutes), sign-off about 27 minutes and the own
checks with their bad inputs about 15 minutes. Detailed routing needs about
40 GB of memory.

The project needs these tools on the machine: `signoff` (the sign-off command),
Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.
