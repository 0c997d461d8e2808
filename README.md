# Embothrium-PLT

Embothrium-PLT (`plt_search`) is the palette-mode rate-distortion search engine
of a VVC screen-content encoder. For each 4:4:4, 10-bit coding unit of 8x8 to
32x32 samples it builds a palette of up to 31 colors with predictor reuse, maps
every sample to its nearest entry or to escape, searches both traverse scans
with a four-state trellis priced by CABAC bin costs, and returns the cheaper
scan's palette, runs, indices, escape levels, updated predictor and cost. The
block is built flat in ASAP7 with twelve SRAM macros and its own power grid up
to M9: release 1.2 at 900 MHz, and release 1.3, the 1.0 GHz speed grade, in
work on this branch.

![Routed layout](doc/img/routed.png)

## Release 1.3 (in work): the 1.0 GHz speed grade

Release 1.3 is to close the block at a core clock period of 1.000 ns with
every other target as in release 1.2, in the same outline, pins, grid and bump
pattern, so that it replaces release 1.2 without a change to the chip's
floorplan. Release 1.2 stays the 900 MHz part and is rebuilt from its commit
(below). The sources on this branch are release 1.3's: `design.json` and the
SDC set `core_clk` to 1.000 ns, the locked limits carry the macro power
estimates at 1.0 GHz, and the release is a fresh implementation of the current
RTL (STATUS bit 4 included, now synthesized and on a scan chain) in
`build/flow`, with the spare stage run on its own placement. The record is
[runs/backend_8.rst](runs/backend_8.rst).

**Build route-11 passes the release bars; release 1.3 is not yet signed off as
the requirements define it**, because that build was made stage by stage and
`make signoff` has not yet run from a clean checkout of a release commit.

- Route-10, the first build (commit 5135bc0's RTL and flow, repair margin 25
  ps, in its own folder), ended `SIGNOFF PASS` in run signoff-10 (30 checks
  passed), with `frozen` passing against release 1.2's outline, rows, macros
  and pins, but with hold at FF of +1.3 ps (write data bit 112 of `u_map_v0`),
  under the release's +2 ps.
- Route-11 is route-10 with the sign-off ECO (ECO round 3 with signoff-10's
  parasitics: 5 hold buffers, 10 nets routed again). Run release-11 on it
  (`signoff run signoff/plt_search.toml --release`) ended `SIGNOFF PASS` with
  the release bars: 31 checks passed, `record` among them; `antenna`,
  `rebuilt` and `levels` had nothing to judge. Hold at FF is +8.0 ps, setup at
  SS +16.2 ps (func) and +25.1 ps (mbist).
- `make signoff` now runs the sign-off ECO and sign-off again by itself when
  the first run misses a margin (`check-margins`).

What changed, each against the path group of the analysis that it answers:

- Analysis (run timing-10): release 1.2 at 1.000 ns has 908 failing endpoints
  after extraction (worst -94.5 ps, the mapper's quantizers; the trellis loop
  -84.2 ps) and 706 at placement. The trellis loop closes in one cycle per
  sample and does not set the speed grade.
- The trellis lanes form the survivors' escape lines a position behind the
  add-compare-select loop, from the registered back-pointers, so that the
  survivor select drives the costs and the above bit alone (trellis loop
  group; 20 flops added and 64 removed, no change in latency or throughput).
- Every timing repair works to a setup margin of 25 ps (`SETUP_MARGIN_PS`):
  without it the placement's own repair left +1.5 ps (run place-4).
- The timing ECO routes answer DRT-1231 by routing the named pins' nets again
  before they fall back to routing every net again. Route-10's first ECO route
  stopped on it at a scan enable pin the ECO had not touched, and the retry
  routed clean; the fallback was not used.
- Sign-off's `[frozen]` check starts from release 1.2's die area, rows, macros
  and pins (`signoff/release_1_2_outline.def`, written by
  `scripts/frozen_start.py` from route-9's final DEF) and keeps `pins`,
  `pin_order`, `outline` and `ports`.
- Power targets at 1.0 GHz (`make check-power`): clock network at most 8.67
  mW, the block at most 37.7 mW; the check fails on both bad inputs.

Figures of route-11, its release run release-11 and the project's own checks
on it (all seven pass: scan shift, four-state reset, clocks, SLVT,
utilization, power and the release margins, and each fails on its bad input),
against release 1.2 (route-8, signoff-8):

| figure | release 1.3, route-11 | release 1.2 |
| --- | --- | --- |
| core clock period | 1.000 ns | 1.111 ns |
| setup at SS, func / mbist / scan_shift | +16.2 / +25.1 / +492.8 ps | +16.5 / +16.5 / +484.0 |
| setup at TT and FF, func | +106.6, +156.0 ps | +179.4, +248.8 |
| hold at SS / TT / FF, func and scan_shift | +25.7 / +18.5 / +8.0 ps | +15.6 / +13.7 / +7.5 |
| hold at FF, mbist | +10.2 ps | +7.5 |
| core_clk insertion at SS | 250.5 to 332.7 ps (17.3 ps under 350) | 231.0 to 306.5 |
| register skew, port registers from the mean (SS) | 48.3 ps, 20.8 ps | 46.6, 11.4 |
| worst tree-pin slew, SS / TT / FF | 51.5 / 38.9 / 36.7 ps, none over 60 | 54.8 / 46.7 / 45.9 |
| power at the peak workload, TT | 36.31 mW (clock 8.06, sequential 6.46, combinational 4.42, macros 17.37) | 32.58 mW (7.26, 5.86, 3.82, 15.63) |
| static IR drop, VSS / VDD | 8.67 / 4.74 mV | 7.82 / 4.52 mV |
| DRC, LVS | 0 markers in the 258 judged rules; 0 opens, 0 shorts | the same |
| SLVT share of standard cells | 13.2% | 12.5% |
| utilization, placed with spares | 52.50% | 52.21% |
| cells after synthesis; placed instances at sign-off | 97,099; 102,899 | 96,054; 100,338 |
| hold buffers; scan chains | 2,330; 16 chains of 14,168 flops | 1,814; 16 of 14,211 |
| throughput, 32x32 and 16x16 | 1,883 and 518 cycles (1,883 and 518 ns) | 1,885 and 519 cycles (2,094 and 577 ns) |

The hand-off views in `build/handoff/` are route-11's (GDS, LEF, netlists,
SPEF, the three modes' SDC and Liberty at SS, TT and FF for the 1.0 GHz
block); the models lie within 0.6 ps of the block at SS and 0.4 ps at FF on
every arc ([runs/model_compare.rst](runs/model_compare.rst)). `make docs` from
release-11 wrote the IR drop report and the integration figures.

Open in release 1.3:

- `make signoff` from a clean checkout of a release commit, and `--release`
  on that build, have not run; no commit is named as release 1.3 yet.
- Why the router finds no access point for a scan enable pin that an ECO did
  not touch (DRT-1231) was not found; the ECO routes now route that pin's net
  again, which route-10 needed once.
- Flat synthesis maps every path up to its longest one (the memory BIST's data
  background to the macros' write data), so a change in one unit moves the
  mapping of others by up to about 100 ps without wires
  ([runs/backend_8.rst](runs/backend_8.rst), section 2).
- As in release 1.2: the macros' typical-only Liberty, estimated power and
  empty GDS cells; about 100,000 cells against the 50,000 estimate; DRC judged
  on one draw of the deck's windows.

The power targets at 1.0 GHz are 8.67 mW for the clock network and 37.7 mW
for the block (release 1.1's 7.8 and 33.1 mW scaled by frequency, 36.8 mW, and
0.9 mW of allowance for the speed's registers and sizing). The block's 36.31
mW is under the scaled 36.8 mW, so none of the allowance is used. The worst
paths are in [runs/paths_signoff10.rst](runs/paths_signoff10.rst) (route-10's
setup path is route-11's too).

## Release 1.2

Release 1.2 adds 68 clusters of spare cells to the layout and one functional
change made in metal only on them: STATUS bit 4, bin-cost table mixed, which
is set when a ring write stores a table word while the side unit loads a
CU's context costs (interface specification, section Shared resources).

- The base is release 1.1's RTL with the spares (stage 5_3,
  `flow/spares.tcl`), built through the whole flow in `build/base/` and signed
  off with its own configuration. Its sources are found by taking the change's
  RTL diff (`eco/status_mixed.diff`) out of the current RTL and checking each
  file against the hashes of release 1.1's RTL (`eco/base_sources.sha256`,
  `scripts/base_sources.py`); its synthesized netlist and its placement before
  the spares are byte-identical to release 1.1's.
- The release is the base's final database with the change: the changed
  registers' cones from the changed RTL's netlist are mapped onto the spare
  masters (`scripts/eco_patch.py`), placed on the nearest free spares and
  routed again incrementally (`flow/metal_eco.tcl`): 38 logic spares and one
  spare flop, renamed `u_regs.table_mixed`, in ten clusters; 39 new nets and
  40 existing nets with new wires on M1 to M7. No cell was added, removed,
  resized or moved.

Sign-off on route-8, the first build of release 1.2: run signoff-8 on the
release ended `SIGNOFF PASS` (29 checks passed, 5 not applicable), with
`frozen` against the base's final database passing on `base_layers`, `pins`,
`pin_order`, `outline` and `ports` (0 changes; 1 cell added and 1 removed, the
renamed spare flop in its place; 79 nets rerouted), and `equiv` and `rtl`
proving the layout against the changed RTL. The own checks passed, and each
failed on its bad input once the SLVT bad input's generator freed the spare
cells (commit 3cfed38; on the first try it could not swap them); the new bench
run `status_mixed` fails on release 1.1's RTL (`make check-change-test-bad`).
The release bars pass on the same build (run release-8, `SIGNOFF PASS`, 30
checks). The base's run signoff-8-base passed every check but `faults`, whose
copies of the project ran out of disk; `faults` alone passed 24 of 24 when run
again on the same build.

Release 1.2 is commit 3cabae5. It is rebuilt by

    git checkout 3cabae5 && make signoff

Run route-9 is that command (`make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=10`) from a clean checkout of 3cabae5 with an empty build folder.
It ran in one piece from 22:10 to 03:20 and exited with status 0: it built the
base from its own sources, signed it off (run signoff-9-base, `SIGNOFF PASS`),
ran its own checks, made the change on the base's final database, and signed
off the release (run signoff-9, `SIGNOFF PASS`, 29 checks passed, 5 not
applicable) with `frozen` against the base; the own checks, their bad inputs
and `check-change-test-bad` passed. Every database, netlist and DEF that it
wrote is byte-identical to those of the earlier build route-8, whose release
part ran step by step; the GDS files differ in 1,696 bytes each, but KLayout's
`strmcmp` finds no difference in their layout. The release bars pass on
route-9's build (run release-9, `SIGNOFF PASS`, 30 checks). The later commits
change documents and records only.

Release 1.2 is signed off as the requirements define it on build route-9.
The record, with the spare plan, the patch and a before-and-after table, is
[runs/backend_7.rst](runs/backend_7.rst); the worst paths are in
[runs/paths_signoff8.rst](runs/paths_signoff8.rst).

Release 1.1 (commit 6d3df63, build of 3a8b29d, run route-7, signoff-7) is
rebuilt by

    git checkout 6d3df63 && make signoff

release 1.0.1 (commit ed641e1, run route-6) by `git checkout ed641e1 && make
signoff`, and release 1.0 (run route-4) by `git checkout 50d517e && make
signoff`. Release 1.1 cut the clock network's power from 10.38 to 7.28 mW
([runs/backend_6.rst](runs/backend_6.rst)).

## Targets and results

Figures are from build route-8's release and its sign-off run signoff-8,
unless a row names another run; route-9 rebuilt the same databases byte for
byte, and signoff-9's figures equal signoff-8's but for the bench's simulation
time; release 1.1's figures (route-7, signoff-7) are in brackets where they
differ. The base's are in [runs/backend_7.rst](runs/backend_7.rst).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS, 5% OCV | 1.111 ns, slack >= 0 (release bar: at least +10 ps) | +16.5 ps (func and mbist), +484.0 ps (scan_shift) [+12.5, +549.0] | signoff-8 |
| setup at TT and FF | slack >= 0 | +178.9 ps TT, +248.7 ps FF (func); +301.8 and +416.1 ps (mbist); +631.6 and +712.1 ps (scan_shift) [+172.6, +236.4; +294.4, +417.4; +673.2, +743.3] | signoff-8 |
| hold at SS, TT and FF | slack >= 0 (release bar: at least +2 ps at FF) | +15.6 ps SS, +13.7 ps TT, +7.5 ps FF in every mode [+13.1, +12.3, +8.3] | signoff-8 |
| sustained 32x32 interval | 2,300 cycles | 1,885 (peak workload), 1,885 (all escape) | signoff-8 bench |
| sustained 16x16 interval | 650 cycles | 519 | signoff-8 bench |
| mapper width | 16 to 32, planned 32 | 32 | `runs/map_width.rst` |
| placed cells | about 50,000 (estimate) | 100,338 routed, 952 of them spares and their ties [99,394] | signoff-8 |
| synthesized cells | at most 150,000 | 96,054 (88,956 logic) [96,346] | signoff-8 |
| proof against the RTL | every register, output and macro input | `rtl` and `equiv` pass on the changed RTL | signoff-8 |
| metal-only change | base layers, pins, pin order, outline and ports kept | `frozen` passes: 0 changes, no cell resized or moved, 79 nets rerouted | signoff-8 |
| clock insertion at SS | at most 350 ps, release bar 15 ps of margin | 231.0 to 306.5 ps, register mean 281.2 ps [231.1 to 301.2] | clock script on route-8 |
| clock skew | at most 80 ps | 46.6 ps SS, 31.8 ps FF (registers) [41.1, 30.8] | clock script on route-8 |
| port registers from the mean arrival | within 50 ps | 11.4 ps SS, 8.6 ps FF [12.4, 8.9] | signoff-8 |
| clock slew | at most 60 ps on every pin of both trees | 41.7 ps at TT on the 14,219 register, gate and macro clock pins (`clocks`) [39.5]; 0 of 16,295 tree pins over 60 ps at SS, TT or FF in every mode, worst 54.8 ps SS, 46.7 ps TT and 45.9 ps FF [54.1, 49.5, 48.6] | signoff-8, clock script on route-8 |
| slew limit | 320 ps | 0 pins over (worst 310.8 ps at FF) | signoff-8 |
| hold buffers | | 1,814 (277 placement, 1,410 global route, 127 ECO), all in the base; the change adds none [1,809] | route-8 |
| clock network power | at most 7.8 mW | 7.26 mW [7.28] | signoff-8 |
| SLVT share | at most 28% | 12.5% of cells (own check on the final database) [12.6%] | route-8 |
| utilization | 52% | 52.21% placed with the spares (own check), 53.51% routed [51.95%, 53.25%] | route-8, signoff-8 |
| spare cells | about 1% of the standard-cell area | 68 clusters, 952 cells, 120.0 um2 (0.88%); 39 used by the change | route-8 |
| outline | 3:2, long side east-west, 47,526 um2 | 267 x 178 um, 47,526 um2 (goal met) | signoff-8 |
| signal layers | M1 to M7 | M2 to M7; clock nets above the leaves on M6 and M7; M8 and M9 power only | route-8 |
| DRC | no violation | 0 markers of the 258 judged rules in the 98 of 486 windows that the deck ran on; 66,853 markers in 18 rules that stock blocks break too are not judged; macros are taken as their LEF pins | signoff-8 |
| LVS | no mismatch | 0 opens, 0 shorts | signoff-8 |
| static IR drop | 2.4% at the workload's power | 1.12% (VSS 7.82 mV; VDD 4.52 mV), fed at the 24 bumps; 9.78 mV (VSS) and 5.65 mV (VDD) at 1.25 times the power, against 21 mV | signoff-8 |
| power at 900 MHz, peak workload | at most 33.1 mW | 32.58 mW (15.63 mW macros, 7.26 mW clock), activity from 24,641 to 35,110 ns of the 32x32 workload run; macro power is the stated estimate [32.59] | signoff-8 |
| coverage | 90% of lines and branches | 99.9% and 99.9% (`coverage`) | signoff-8, and CI |
| mutants | 26 of 30, 14 of 20 | 93.3% and 90.0% killed (`mutants`) | signoff-8, and CI |
| memory BIST faults | each macro | 24 planted faults, each failing the mbist run with its macro named (`faults` passes) | signoff-8 |

## Status

This section is release 1.2's, whose figures are at 900 MHz; release 1.3's
state is in its section above.

The block is signed off at release 1.2 on build route-9 (signoff-9, `SIGNOFF
PASS`; release bars release-9, `SIGNOFF PASS`), as on the byte-identical build
route-8: run signoff-8 ended `SIGNOFF PASS`, with `frozen`, `equiv`, `rtl`,
`slack`, `clocks`, `electrical`, `routing`, `drc`, `lvs`, `parasitics`,
`power`, `ir`, `gatesim`, `faults` and the goal on the die area passing, and
the project's own checks on the release's final database passed: scan shift
through all 16 chains (14,211 flops; the 135 unused spare flops and the
change's register `u_regs.table_mixed` sit off the chains with their scan
enable tied low, as `eco/unscanned_registers.txt` lists), four-state reset of
the RTL and the netlist, the clock script in every mode at SS, TT and FF, SLVT
share, utilization and the power targets. Each own check's bad input fails it
as it should (`own-checks-bad`; `check-slvt-bad` after commit 3cfed38). The
hand-off views in `build/handoff/` were built by the same run. The release
bars pass on the same build: `signoff run signoff/plt_search.toml --release`
ended `SIGNOFF PASS`, 30 checks passed (run release-8). Nothing stands in
[signoff/pending](signoff/pending).

The clock script reads clock gate views whose CLK-to-GCLK arcs keep no
condition (`scripts/clock_gate_views.py`), so that in the scan shift mode it
measures insertion and skew at every sink, and it fails on any sink without
one (bad input `tests/cases/clock_gate_arc_disabled.sdc`). The power check
(`scripts/check_power.py`) fails on release 1.0.1's figures
(`tests/cases/power_release_1_0_1.json`).

**RTL freeze.** The RTL was frozen at commit 61b1172. Release 1.2 changes it
once after the freeze, for STATUS bit 4; the reason is the bench run
`status_mixed`, which fails on the frozen RTL
(`BENCH FAIL status_mixed: no BINCOST_DATA write across a CU's cost load set
STATUS bit 4`). The change is made in metal only on the layout. The
testbench is no longer locked; release 1.2 only adds the run `status_mixed`
to it ([runs/release_1_2_testbench.diff](runs/release_1_2_testbench.diff)).
The outline is fixed at 267 x 178 um (3:2, long side east-west, die area
47,526 um2), sized from the placed design so that standard cells, taps and
macros fill 52% of the core.

Closed:

- The specification, the interface, the reference model and the review table
  (DR-1 to DR-16), with a covering test or run for each finding.
- The full RTL at `MAP_WIDTH` 32 with STATUS bit 4, and the testbench: eleven
  runs, all passing on the RTL, the synthesized and the final netlists;
  coverage and mutants run in CI.
- Spare cells: 68 clusters of 13 cells and a tie cell from the design's most
  used cells and its flop, on a 30 um grid and at 15 um around the register
  ring, its node, the schedule and the control registers of the side and
  traceback units, off macros and the most crowded tenth of the tiles; 0.88%
  of the standard-cell area; kept from repair; spare flops off the chains with
  every pin tied low ([runs/backend_7.rst](runs/backend_7.rst),
  [doc/integration.rst](doc/integration.rst) for the next change).
- A metal-only change made by `make signoff` on the base's final database and
  proved by `frozen`, `equiv` and `rtl`.
- Timing in every mode and corner after extraction: setup +16.5 ps at SS,
  hold +7.5 ps at FF.
- Clock power 7.26 mW and the block 32.58 mW at the peak workload.
- Clock trees: no pin of either tree over 60 ps of slew at SS, TT or FF in
  any mode (worst 54.8 ps at SS), insertion 306.5 ps at the latest (43.5 ps
  under the limit), skew 46.6 ps, port registers within 11.4 ps of the mean.
- Routing, DRC and LVS clean; no pin over the slew or capacitance limit.
- Hold repair: 1,814 hold buffers, all in the base.
- Memory BIST covers each of the twelve macros: 24 planted faults, each named
  in BIST_STATUS ([runs/mbist_faults.rst](runs/mbist_faults.rst)).
- The IR drop report ([doc/ir_report.rst](doc/ir_report.rst)), the
  integration figures and the timing models against the block
  ([runs/model_compare.rst](runs/model_compare.rst), within 0.7 ps at SS and
  0.5 ps at FF on 33 arcs), generated by `make docs` from signoff-8 and
  route-8. Static drop is 4.52 mV on VDD and 7.82 mV on VSS, against 21 mV at
  1.25 times the workload's power.

Open:

- The base's two timing ECO routes stop on DRT-1231 at scan flop SE pins that
  they have not touched, in route-8 and route-9 alike, and route every net
  again from the guides (in route-9, 47 and 45 minutes, or 56 and 53 with the
  failed try). The change's own route answers DRT-1231 by routing only the
  named pins' nets again; the base's ECO routes still route everything again.
- `u_regs.table_mixed` is on no scan chain.
- Timing, power and IR drop through the macros rest on their typical-only
  Liberty and the specification's power estimates; the macros' GDS cells are
  empty.
- The design has about 100,000 placed cells against the 50,000-cell estimate
  (see `runs/map_width.rst`).
- The clock gate copies still pay their clock pins at every edge (release
  1.1's record, [runs/backend_6.rst](runs/backend_6.rst)).
- The DRC deck judged one draw of 98 of the 486 windows of route-8's GDS; the
  18 rules that stock blocks break are not judged.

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
| `tb/` | self-checking testbench, eleven runs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench inputs and expected results, and bad inputs for the project's checks |
| `constraints/` | SDC by mode (`func`, `scan_shift`, `mbist`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan settings |
| `eco/` | the functional change since the base (RTL diff), the base's RTL hashes and the change's registers off the scan chains |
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
| `make signoff` | the base from its own sources and its sign-off and own checks, then the release made from it by the metal-only change, its hand-off views, sign-off and own checks |
| `make spare-picture` | the picture of the spare clusters, `doc/img/spares.png` |
| `make docs DOCS_RUN=... DOCS_BUILD=...` | the IR drop report, the integration figures and the timing model comparison, from a sign-off run and its build |
| `make clock-power POWER_ODB=... POWER_SPEF=... POWER_REPORT=...` | power by group and the clock network by part and by clock gate, at TT with a sign-off run's activity (`scripts/clock_power.tcl`; an empty `POWER_SPEF` estimates from placement) |

A full `make signoff` now builds the flow twice in part: in run route-8 the
base's stages took 177 minutes (detailed routing 43 minutes on 10 threads,
the two timing ECO routes 37 minutes each after DRT-1231), its sign-off and
own checks about 30 minutes; the release's stages 35 minutes (the change's
route 21 minutes), its sign-off 28 minutes and the own checks with their bad
inputs about 20. Detailed routing needs about 40 GB of memory, and sign-off's
`faults` copies of the project need about 40 GB of free disk.

The project needs these tools on the machine: `signoff` (the sign-off command),
Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.
