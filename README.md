# Embothrium-PLT

Embothrium-PLT (`plt_search`) is the palette-mode rate-distortion search engine
of a VVC screen-content encoder. For each 4:4:4, 10-bit coding unit of 8x8 to
32x32 samples it builds a palette of up to 31 colors with predictor reuse, maps
every sample to its nearest entry or to escape, searches both traverse scans
with a four-state trellis priced by CABAC bin costs, and returns the cheaper
scan's palette, runs, indices, escape levels, updated predictor and cost. The
block is built flat in ASAP7 with twelve SRAM macros and its own power grid up
to M9. Release 2.1 (commit 56dc82d) is the signed-off part: release 2.0's
1.0 GHz block in its 255.6 x 170.4 um outline with 16.8% less standard-cell
power at the peak workload, a drop-in for release 2.0, signed off on build
route-24 (runs signoff-24 and release-24). Release 2.0 (commit 8e40965) has
15.6% less standard-cell area than release 1.3. Release 1.3 (commit d906cf3)
stays the 1.0 GHz
part and release 1.2 (commit 3cabae5) the 900 MHz part in a 267 x 178 um
outline.

![Routed layout](doc/img/routed.png)

## Release 2.1: power recovery

Release 2.1 takes 2.94 mW (16.8%) off the standard cells' power at the peak
workload at TT: the block draws 31.92 mW against release 2.0's 34.86 mW (goal
at most 33.1 mW), in sign-off run signoff-24 on build route-24. Function, interfaces, the
register map, the twelve macros, `MAP_WIDTH` 32, the 1.000 ns period, the
throughput and every other target stay, and so do the outline, the pins, the
grid and the bumps: release 2.1 is a drop-in for release 2.0. The record is
[runs/backend_10.rst](runs/backend_10.rst), and the power analysis of release
2.0 by group, clock gate, register group and unit is
[runs/power_route21.rst](runs/power_route21.rst), with release 2.1's in
[runs/power_route24.rst](runs/power_route24.rst) (and its first build's in
[runs/power_route22.rst](runs/power_route22.rst)).

The analysis found 5.29 mW of register clocking on edges at which the
register group changes nothing: 7.65 mW of the standard cells' 17.50 mW is
register clocking (clock pins, leaf nets), and the combinational logic (3.31
mW) toggles almost only when its registers load. What changed, each against
the analysis's row that it answers, with its saving at the clock tree stage
(run pwr-3, against release 2.0's own clock tree database with each one's own
gate-level activity):

- The mapper's copy of the CU record (938 flops, clocked in 43.9% of the
  cycles, changed in 0.04%) takes its clock only at start: 0.589 mW.
- The lanes' CU constants (890 flops in 40 register groups, clocked in 51.7%,
  changed once per CU) take theirs in the three cycles that form them: 0.682
  mW.
- The traceback's 32 escape flag rows (1,024 flops) and 16 queue entries
  (480) each take theirs when cleared or written: 0.512 and 0.220 mW.
- The mapper's 16 tile slots, its line indices and its map write registers,
  and the lanes' map words, each take theirs when they load: 0.274, 0.065,
  0.100 and 0.131 mW.
- Repeaters of the clock tree are placed past a macro that lies on their
  way instead of stopping at its edge: in the first trial (pwr-1) four of them
  stacked at one macro's edge and made the latest branch 76 ps longer, and
  balancing delayed every other branch to it.

Each new gate follows the unit gates: its enable is ORed with its unit's
reset, its test enable is `scan_en`, it takes `core_clk` directly and so adds
no level to the tree, and the registers keep their load conditions, so none
loads other data than before. The core clock's gate cells number 1,280, as in release
2.0, since the unit gates' copies fall by as many as the new gates take. Two
more gates of the first trial (the mapper's broadcast samples and distance
columns) saved nothing, because the mapper takes a sample in nearly every
cycle of a mapping, and were taken out.

**RTL freeze.** The RTL of release 2.1 was frozen at commit fca04ba, for the
power recovery: ten clock gates of register groups and the simulation stops
that check the record's stability are its only changes over release 2.0's
RTL. The testbench is locked as release 1.2's, its eleven runs pass with the
intervals unchanged (1,883, 1,883 and 518 cycles), and `coverage` and
`mutants` pass on the locked bench alone (28 of 30 and 18 of 20, the four
survivors of release 2.0).

The RTL and the flow up to the routed database of release 2.1 are commit
fca04ba; commit 56dc82d adds the ECO move of a cell away from an M1 spacing
marker (below). Release 2.1 is commit 56dc82d. It is rebuilt, beside its lock
folder, by

    git checkout 56dc82d && make signoff

**Release 2.1 is signed off on build route-24.** Run route-24 is `make
signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10` from a clean checkout of
56dc82d with an empty build folder (2026-12-28, 18:47 to 22:01, exit status
0). Sign-off run signoff-24 ended `SIGNOFF PASS` (30 passed; not applicable:
`antenna`, `rebuilt`, `levels`, `record`), with `frozen` against release
2.0's outline (pins, pin order, outline, ports, placement: 0 changes) and the
six goals passing, power 31.92 mW against at most 33.1 among them. The
release margins passed (`check-margins`), so no sign-off ECO ran, and the own
checks passed, each failing on its bad input. The release run release-24
(`signoff run signoff/plt_search.toml --release -j 8 --out
build/signoff/release24`, same build) ended `SIGNOFF PASS` (31 passed,
`record` within tolerance of signoff-24). `signoff lock` passes, and
`signoff/pending` is empty.

The first build, route-22 from fca04ba, failed `routing` on one M1 spacing
marker of 0.017 um between the outputs of two abutting cells (`_090975_`,
MAJIxp5, and `_156168_`, NAND5xp2, at 58.74, 138.30 um), which both ECO
reroutes kept. Commit 56dc82d lets the timing ECO move one of two such cells
two sites away before the nets are routed again. In route-24, ECO round 1
moved `_156168_` 0.108 um and routed with 0 violations. Every other figure
of route-24 equals route-22's within 0.3 ps.

Figures of route-24 (signoff-24 and the own checks on it) against release
2.0 (route-21, signoff-21):

| figure | release 2.1, route-24 (56dc82d) | release 2.0, route-21 |
| --- | --- | --- |
| power at the peak workload, TT | 31.92 mW (clock 7.06, sequential 4.17, combinational 3.34, macros 17.36, leakage 0.21) | 34.86 mW (7.82, 6.37, 3.31, 17.36, 0.22) |
| standard cells' power | 14.56 mW (-16.8%) | 17.50 mW |
| setup at SS, func / mbist / scan_shift | +26.8 / +26.8 / +643.4 ps | +26.9 / +26.9 / +785.1 |
| setup at TT, func / mbist / scan_shift | +140.7 / +207.4 / +747.7 ps | +153.1 / +203.2 / +852.1 |
| setup at FF, func / mbist / scan_shift | +189.1 / +263.2 / +804.7 ps | +203.5 / +261.7 / +885.8 |
| hold at SS / TT / FF, every mode | +11.5 / +14.7 / +10.0 ps | +12.6 / +12.9 / +9.1 |
| core_clk insertion at SS (own script) | 233.7 to 318.5 ps (31.5 ps under 350) | 224.8 to 317.7 |
| register skew at SS, sign-off; own script | 47.5; 53.2 ps | 56.0; 61.1 |
| port registers from the mean at SS, sign-off | 23.0 ps | 17.1 |
| worst tree-pin slew, SS / TT / FF | 58.5 / 47.2 / 42.6 ps (core clock), 33.2 / 24.2 / 20.8 ps (ring clock), none over 60 | 53.3 / 42.2 / 40.8; 31.2 / 23.3 / 19.5 |
| clock gates; gate cells; balancing cells | 204; 1,284; 636 | 132; 1,284; 535 |
| static IR drop, VSS / VDD; at 1.25 times | 8.75 / 5.98 mV; 10.94 / 7.48 mV (limit 21), 24 bumps | 8.86 / 5.41; 11.07 / 6.76 |
| standard-cell area; SLVT share | 12,375.0 um2; 16.2% | 12,370.1; 16.4% |
| utilization, placed with spares; at sign-off | 52.05%; 53.56% | 52.09%; 53.55% |
| hold buffers; scan chains | 1,391; 16 chains of 13,999 flops | 1,267; 16 of 13,995 |
| spares | 65 clusters, 910 cells (0.99%) | 59 clusters, 826 cells (0.89%) |
| DRC; LVS; router | 0 markers in the judged rules; 0 opens, 0 shorts; 0 | 0; 0 opens, 0 shorts; 0 |
| throughput, workload 32x32 / all escape / 16x16 | 1,883 / 1,883 / 518 cycles | the same |

The IR drop report, the integration figures, the timing models against the
block and the routed picture are generated from signoff-24 and route-24
(`make docs`). The record of the runs is
[runs/backend_10.rst](runs/backend_10.rst).

Open in release 2.1:

- The detailed placement does not keep two cells apart whose output pins meet
  at their common edge; the ECO move answers it after routing.
- The analysis's load shares count changes of value and so overstate a gate on
  a pipeline that takes an operand every cycle; two such gates were tried and
  taken out (pwr-1).

## Release 2.0: area recovery in a compact outline

Release 2.0 recovers 15.6% of release 1.3's standard-cell area and takes the
outline that the smaller placement needs at 52% utilization. Function, ports,
protocols, the register map, the twelve macros, `MAP_WIDTH` 32, the 1.000 ns
period and every other target stay as in release 1.3. The ports keep their
edges, layers and order along each edge, while the outline, the pin positions
and the grid change, so release 2.0 is not a drop-in for release 1.3, which
stays the drop-in 1.0 GHz part. The record is
[runs/backend_9.rst](runs/backend_9.rst), and the area analysis of release
1.3 by unit, kind and stage is
[runs/area_route12.rst](runs/area_route12.rst).

What changed, each against the item of the area analysis that it answers:

- The flow's list of cells not to use no longer bars the kit's cells below
  unit drive (`*xp*`, `*x1p*`), for the logic rows of the analysis: the small
  inverting gates took synthesis from 12,659 to 10,591 um2 and the placement
  from 13,834 to 12,198 um2 at the same setup slack (runs synth-20 and
  place-20), and the hold repair takes the kit's HB delay cells (1,060 hold
  buffers at global route against 1,854).
- For 32x32 CUs, stage C writes each sample word's escape levels over the
  samples in the sample half, and stage F reads them there instead of
  quantizing the escaped samples again, for the emit unit's quantizer row of
  the analysis (`u_traceback.w2_levels`, 653 um2 with its logic): six
  quantizers and 173 flops fewer, 449 um2 less at synthesis, intervals and
  latency unchanged. A simulation assertion stops the bench if a level write
  meets a sample read.
- The outline is sized at the freeze for 52.0% placed utilization: 255.6 x
  170.4 um (43,554 um2, against 47,526 um2), with the macros in release 1.3's
  arrangement, the pin groups on the same edges in the same order and their
  spans scaled to the new edges, and the bumps generated again (24 bumps at
  release 1.3's positions).
- The scan-order step of the clock tree stage destroyed the buffers that it
  frees in the order of their handles, which are memory addresses, so the
  ids of the clock tree's and the repairs' new cells, and with them the
  global route guides' order and the detailed route, changed from run to
  run. It now takes them in id order. On route-20's input the clock tree
  stage (run cts-r9) and the detailed route (run drt-r1) repeat byte for
  byte. On route-21's input the clock tree stage (run cts-r10) repeats in
  every cell, net, id, connection and place (`scripts/db_dump.tcl`), and the
  global and detailed routes after it write byte-identical parasitics and
  DEF (runs grt-r10 and drt-r2), while 5,713 bytes of its database differ
  from route-21's for a cause not found
  ([runs/backend_9.rst](runs/backend_9.rst), section 4).
- Sign-off's `[frozen]` check starts from release 1.3's die area, rows,
  macros and pins (`signoff/release_1_3_outline.def`, written by
  `scripts/frozen_start.py` from route-12's final DEF) and keeps `pin_order`
  and `ports`.

**RTL freeze.** The RTL of release 2.0 was frozen at commit b56dcd0, for the
area recovery of the analysis: the escape levels stored in stage C are its
only change over release 1.3's RTL. The testbench is locked as release 1.2's,
and its eleven runs pass with the intervals unchanged.

Release 2.0 is commit 8e40965. It is rebuilt, in a checkout with no lock
folder beside it (its limits lack release 2.1's power goal), by

    git checkout 8e40965 && make signoff

**Release 2.0 is signed off as the requirements define it on build
route-21.** Run route-21 is that command (`make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=10`) from a clean checkout of 8e40965 with an empty build
folder, on 2026-12-27 from 21:31 to 23:43, exit status 0:

- the stages from synthesis to the hand-off views took 1 hour 42 minutes
  (detailed routing 36 minutes; ECO round 1's route stopped on DRT-1231 at
  the scan enables of `u_mapper.palette[511]` and
  `u_traceback.entry[6][18]`, which the ECO had not touched, and the retry
  that routes those two nets again routed clean in 18 minutes; round 2 had
  nothing to repair);
- sign-off run signoff-21 ended `SIGNOFF PASS`: 30 checks passed, `lock`,
  `frozen` (pin order and ports against release 1.3) and the five goals
  among them (standard-cell area 12,370 um2 against at most 13,187, die area
  43,554 um2 against at most 45,250, intervals 1,883, 1,883 and 518 cycles);
  `antenna`, `rebuilt` and `levels` had nothing to judge, and `record` wrote
  its figures to `runs/signoff.csv`;
- `check-margins` passed (setup at SS +26.9 ps in func and mbist, hold at FF
  +9.1 ps), so the sign-off ECO did not run;
- the own checks passed (0 of 7 failed: scan shift, four-state reset,
  clocks, SLVT, utilization, power and the release margins), and each failed
  on its bad input (`own-checks-bad`, 0 of 7 failed).

The release bars pass on the same build: `signoff run signoff/plt_search.toml
--release` ended `SIGNOFF PASS` (run release-21, 23:35 to 00:02: 31 checks
passed, `record` among them with every figure within its tolerance of
signoff-21's). `signoff lock` passes. Later commits change records and
documents, not build inputs.

The first build of the frozen outline, route-20 (commit 021515e), missed the
data slew limit on one pin (339 ps against 320 at SS) and the clock slew
limit at the ring clock's first repeater (66.5 ps against 60 at SS). Commit
2f8132c answers both: every design repair keeps a slew margin of 15%
(`SLEW_MARGIN_PCT`; 39 more placement buffers, 3.9 um2) and the clock script
places the first repeater behind a clock port within 10 um of it
(`CTS_PORT_REACH_UM`; route-21's stands 9.2 um from `ring_clk`). Commit
4047b1b makes `make signoff` take the sign-off ECO whenever the first
sign-off run fails, not only on a missed margin; route-21 did not need it.

Figures of route-21 (signoff-21 and the own checks on it) against release
1.3 (route-12, signoff-12):

| figure | release 2.0, route-21 | release 1.3 |
| --- | --- | --- |
| outline | 255.6 x 170.4 um, 43,554 um2 | 267 x 178 um, 47,526 um2 |
| standard-cell area at sign-off | 12,370.1 um2 (-15.6%) | 14,652.4 um2 |
| setup at SS, func / mbist / scan_shift | +26.9 / +26.9 / +785.1 ps | +21.2 / +25.8 / +475.8 |
| setup at TT, func / mbist / scan_shift | +153.1 / +203.2 / +852.1 ps | +110.9 / +248.0 / +621.2 |
| setup at FF, func / mbist / scan_shift | +203.5 / +261.7 / +885.8 ps | +160.2 / +293.0 / +696.9 |
| hold at SS / TT / FF, every mode | +12.6 / +12.9 / +9.1 ps | +26.9 / +18.6 / +7.3 |
| core_clk insertion at SS (own script) | 224.8 to 317.7 ps (32.3 ps under 350) | 250.2 to 332.9 |
| register skew at SS, sign-off; own script | 56.0; 61.1 ps | 48.7; 52.3 |
| port registers from the mean at SS, sign-off | 17.1 ps | 20.0 |
| worst tree-pin slew, SS / TT / FF | 53.3 / 42.2 / 40.8 ps (core clock), 31.2 / 23.3 / 19.5 ps (ring clock), none over 60 | 51.3 / 38.7 / 36.9 |
| slew and capacitance | no pin over (worst slew 309.8 ps of 320) | no pin over (318.8) |
| power at the peak workload, TT | 34.86 mW (clock 7.82, sequential 6.37, combinational 3.31, macros 17.36, leakage 0.22) | 36.31 mW (8.06, 6.46, 4.42, 17.37, 0.27) |
| static IR drop, VSS / VDD, at the workload's power; at 1.25 times | 8.86 / 5.41 mV; 11.07 / 6.76 mV (limit 21), 24 bumps | 8.67 / 4.74; 10.84 / 5.93, 24 bumps |
| DRC, LVS | 0 markers in the 258 judged rules; 0 opens, 0 shorts | the same |
| SLVT share of standard cells | 16.4% | 13.2% |
| utilization, placed with spares; at sign-off | 52.09%; 53.55% | 52.50%; 53.98% |
| cells after synthesis; standard cells at sign-off | 88,840; 96,632 | 97,099; 102,901 |
| hold buffers; scan chains | 1,267; 16 chains of 13,995 flops | 2,331; 16 of 14,168 |
| spares | 59 clusters, 826 cells (0.89%) | 71 clusters, 994 cells (0.91%) |
| throughput, workload 32x32 / all escape / 16x16 | 1,883 / 1,883 / 518 cycles | 1,883 / 1,883 / 518 |

The clock network draws 0.24 mW less and the block 1.45 mW less than in
release 1.3, both under the targets of 8.67 and 37.7 mW. The scan chains hold
173 flops fewer, the emit unit's quantizers' registers. The hand-off views in
`build/handoff/` are route-21's (GDS, LEF with the new outline and pins,
netlists, SPEF, the three modes' SDC and Liberty at SS, TT and FF); the
models lie within 0.6 ps of the block at SS and 0.5 ps at FF on all 33 arcs
([runs/model_compare.rst](runs/model_compare.rst)). `make docs` from
release-21 wrote the IR drop report and the integration figures. The worst
setup and hold paths at SS and FF are in
[runs/paths_signoff21.rst](runs/paths_signoff21.rst), the record of the
builds is [runs/backend_9.rst](runs/backend_9.rst) (sections 5 to 7), and
the area by unit and by stage is in
[runs/area_route21.rst](runs/area_route21.rst).

Open in release 2.0:

- DRT-1231 still stops one ECO route per build at scan pins that the ECO
  did not touch (route-20 and route-21 alike); the retry serves, and the
  cause inside the router was not found.
- Route-21's clock tree database, run again on the same input (cts-r10),
  equals it in every object that the dump shows but differs in 5,713 bytes
  of an internal table; the cause was not found. The ECO rounds and the
  final stage were not run twice for the reproducibility check
  ([runs/backend_9.rst](runs/backend_9.rst), section 4).
- As in release 1.3: the macros' typical-only Liberty, estimated power and
  empty GDS cells; about 97,000 standard cells against the 50,000-cell
  estimate; DRC judged on one draw of the deck's windows (94 of 468).

## Rebuilding a release

Each release is rebuilt from its commit by one command from a clean checkout:

| release | commit | command |
| --- | --- | --- |
| 2.1, 1.0 GHz, 255.6 x 170.4 um, less power (route-24) | 56dc82d | `git checkout 56dc82d && make signoff` |
| 2.0, 1.0 GHz, 255.6 x 170.4 um | 8e40965 | `git checkout 8e40965 && make signoff` |
| 1.3, 1.0 GHz, 267 x 178 um | d906cf3 | `git checkout d906cf3 && make signoff` |
| 1.2, 900 MHz | 3cabae5 | `git checkout 3cabae5 && make signoff` |
| 1.1 | 6d3df63 | `git checkout 6d3df63 && make signoff` |
| 1.0.1 | ed641e1 | `git checkout ed641e1 && make signoff` |
| 1.0 | 50d517e | `git checkout 50d517e && make signoff` |

Release 2.1 is rebuilt beside its lock folder, which holds the same limits
as its commit (`signoff lock` passes). Rebuild an older release in a
checkout that has no lock folder beside it, so that its own committed limits
stand. `signoff lock` then reports `LOCK N/A` (nothing was compared), and
sign-off's `lock` check has nothing to judge. Beside the lock folder of
release 2.1, an older release fails `lock` (on a checkout of 8e40965: `LOCK
FAIL`, `signoff/plt_search.limits.toml` changed), because its committed
limits are older (no power goal of 33.1 mW, a period of 1.111 ns, or a die
of 47,526 um2 against the ceiling of 45,250 um2), and copying the newer
limits in fails its own power, outline or period.

## Release 1.3: the 1.0 GHz speed grade

Release 1.3 closes the block at a core clock period of 1.000 ns with every
other target as in release 1.2, in the same outline, pins, grid and bump
pattern, so that it replaces release 1.2 without a change to the chip's
floorplan. Release 1.2 stays the 900 MHz part and is rebuilt from its commit
(below). `design.json` and the SDC set `core_clk` to 1.000 ns, the locked
limits carry the macro power estimates at 1.0 GHz, and the release is a fresh
implementation of the current RTL (STATUS bit 4 included, synthesized and on a
scan chain) in `build/flow`, with the spare stage run on its own placement.
The record is [runs/backend_8.rst](runs/backend_8.rst).

Release 1.3 is commit d906cf3. It is rebuilt by

    git checkout d906cf3 && make signoff

**Release 1.3 is signed off as the requirements define it on build route-12.**
Run route-12 is that command (`make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=10`) from a clean checkout of d906cf3 with an empty build
folder, on 2026-12-27 from 11:28 to 15:08, exit status 0:

- the stages from synthesis to the hand-off views took 3 hours 6 minutes
  (11:28 to 14:34; detailed routing 52 minutes; ECO round 1's route stopped
  on DRT-1231 at
  `u_traceback.escape_flag[27][27]/SE`, as route-10's did, and the retry that
  routes that pin's net again routed clean in 28 minutes; the fallback that
  routes every net again was not used);
- sign-off run signoff-12 ended `SIGNOFF PASS`: 30 checks passed, `lock` and
  `frozen` (pins, pin order, outline and ports against release 1.2's) among
  them; `antenna`, `rebuilt` and `levels` had nothing to judge, and `record`
  wrote its figures to `runs/signoff.csv`;
- `check-margins` passed on signoff-12 (setup at SS +21.2 ps in func, +25.8
  ps in mbist; hold at FF +7.3 ps), so the sign-off ECO did not run;
- the own checks passed (0 of 7 failed: scan shift, four-state reset, clocks,
  SLVT, utilization, power and the release margins), and each failed on its
  bad input (`own-checks-bad`, 0 of 7 failed).

The release bars pass on the same build: `signoff run signoff/plt_search.toml
--release` ended `SIGNOFF PASS` (run release-12, 14:59 to 15:29: 31 checks
passed, `record` among them with every figure within its tolerance of
signoff-12's; `antenna`, `rebuilt` and `levels` had nothing to judge).
`signoff lock` passes. No later commit changes a build input; they change
records and documents.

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
  before they fall back to routing every net again. Route-10 and route-12
  each stopped once on it, at the same scan enable pin, which the ECO had not
  touched, and the retry routed clean; the fallback was not used.
- Sign-off's `[frozen]` check starts from release 1.2's die area, rows, macros
  and pins (`signoff/release_1_2_outline.def`, written by
  `scripts/frozen_start.py` from route-9's final DEF) and keeps `pins`,
  `pin_order`, `outline` and `ports`.
- Power targets at 1.0 GHz (`make check-power`): clock network at most 8.67
  mW, the block at most 37.7 mW; the check fails on both bad inputs.
- `make signoff` runs the sign-off ECO (ECO round 3 with the sign-off run's
  parasitics) and sign-off again when the first run misses a release margin
  (`check-margins`). Route-10 needed it (hold at FF +1.3 ps; the repaired
  build route-11 passed the release bars in run release-11); route-12 did not.

Figures of route-12 (sign-off run signoff-12 and the own checks on it)
against release 1.2 (route-8, signoff-8):

| figure | release 1.3, route-12 | release 1.2 |
| --- | --- | --- |
| core clock period | 1.000 ns | 1.111 ns |
| setup at SS, func / mbist / scan_shift | +21.2 / +25.8 / +475.8 ps | +16.5 / +16.5 / +484.0 |
| setup at TT, func / mbist / scan_shift | +110.9 / +248.0 / +621.2 ps | +178.9 / +301.8 / +631.6 |
| setup at FF, func / mbist / scan_shift | +160.2 / +293.0 / +696.9 ps | +248.7 / +416.1 / +712.1 |
| hold at SS / TT / FF, func and scan_shift | +26.9 / +18.6 / +7.3 ps | +15.6 / +13.7 / +7.5 |
| hold at FF, mbist | +10.1 ps | +7.5 |
| core_clk insertion at SS | 250.2 to 332.9 ps (17.1 ps under 350) | 231.0 to 306.5 |
| register skew (sign-off), port registers from the mean (SS) | 48.7 ps, 20.0 ps | 46.6, 11.4 |
| worst tree-pin slew, SS / TT / FF | 51.3 / 38.7 / 36.9 ps, none of 16,236 over 60 | 54.8 / 46.7 / 45.9 |
| slew and capacitance | no pin over (worst slew 318.8 ps of 320) | no pin over (310.8) |
| power at the peak workload, TT | 36.31 mW (clock 8.06, sequential 6.46, combinational 4.42, macros 17.37, leakage 0.27) | 32.58 mW (7.26, 5.86, 3.82, 15.63) |
| static IR drop, VSS / VDD | 8.67 / 4.74 mV (1.24%, 0.68%) | 7.82 / 4.52 mV |
| DRC, LVS | 0 markers in the 258 judged rules; 0 opens, 0 shorts | the same |
| SLVT share of standard cells | 13.2% | 12.5% |
| utilization, placed with spares; at sign-off | 52.50%; 53.98% | 52.21%; 53.51% |
| cells after synthesis; placed instances at sign-off | 97,099; 102,901 | 96,054; 100,338 |
| hold buffers; scan chains | 2,331; 16 chains of 14,168 flops | 1,814; 16 of 14,211 |
| spares | 71 clusters, 994 cells (0.91%) | 68 clusters, 952 cells (0.88%) |
| throughput, 32x32 and 16x16 | 1,883 and 518 cycles (1,883 and 518 ns) | 1,885 and 519 cycles (2,094 and 577 ns) |

The power targets at 1.0 GHz are 8.67 mW for the clock network and 37.7 mW
for the block (release 1.1's 7.8 and 33.1 mW scaled by frequency, 36.8 mW,
and 0.9 mW of allowance for the speed's registers and sizing). The block's
36.31 mW is under the scaled 36.8 mW, so none of the allowance is used. The
scan chains hold 43 flops fewer than release 1.2's: the trellis change takes
out 44 and `u_regs.table_mixed`, a spare flop off the chains in release 1.2,
is synthesized and on a chain.

The hand-off views in `build/handoff/` are route-12's (GDS, LEF, netlists,
SPEF, the three modes' SDC and Liberty at SS, TT and FF for the 1.0 GHz
block); the models lie within 0.6 ps of the block at SS and 0.4 ps at FF on
all 33 arcs ([runs/model_compare.rst](runs/model_compare.rst)).
`make docs` from release-12 wrote the IR drop report and the integration
figures. The worst setup and hold paths at SS and FF are in
[runs/paths_signoff12.rst](runs/paths_signoff12.rst).

Open in release 1.3:

- Why the router finds no access point for a scan enable pin that an ECO did
  not touch (DRT-1231) was not found; the ECO routes route that pin's net
  again, which route-10 and route-12 each needed once.
- Flat synthesis maps every path up to its longest one (the memory BIST's data
  background to the macros' write data), so a change in one unit moves the
  mapping of others by up to about 100 ps without wires
  ([runs/backend_8.rst](runs/backend_8.rst), section 2).
- The flow does not repeat byte for byte from run to run at its pinned
  thread counts: route-12 rebuilt route-10's databases byte for byte up to
  the spare stage, but its clock tree database differs (with the same repair
  counts and slack in the stage's report), and the routes and ECO rounds
  after it came out close to route-10's but not equal (setup at SS +21.2
  against +16.2 ps, hold at FF +7.3 against +1.3 ps). The cause, found for
  release 2.0, was the scan-order step's destroy order (section Release
  2.0).
- As in release 1.2: the macros' typical-only Liberty, estimated power and
  empty GDS cells; about 100,000 cells against the 50,000 estimate; DRC judged
  on one draw of the deck's windows.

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
run `status_mixed` fails on release 1.1's RTL (`make check-change-test-bad`,
a target of that commit).
The release bars pass on the same build (run release-8, `SIGNOFF PASS`, 30
checks). The base's run signoff-8-base passed every check but `faults`, whose
copies of the project ran out of disk; `faults` alone passed 24 of 24 when run
again on the same build.

Release 1.2 is commit 3cabae5. It is rebuilt by

    git checkout 3cabae5 && make signoff

The metal-only change path runs at that commit alone. Its scripts and the
change's files (`scripts/base_sources.py`, `scripts/eco_patch.py`,
`flow/metal_eco.tcl` and `eco/`) stay in the tree, outside the build and CI
of later commits, and no later make target runs them
([runs/metal_change_path.rst](runs/metal_change_path.rst)).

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
route-9's build (run release-9, `SIGNOFF PASS`, 30 checks). The commits
after 3cabae5 build release 1.3; release 1.2 is rebuilt from 3cabae5 itself.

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

Figures are release 2.1's, from build route-24 and its sign-off run
signoff-24 (commit 56dc82d), unless a row names another run; release 2.0's
(route-21, signoff-21) are in brackets where they differ.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS, 5% OCV | 1.000 ns, slack >= 0 (release bar: at least +10 ps) | +26.8 ps (func), +26.8 ps (mbist), +643.4 ps (scan_shift) [+26.9, +26.9, +785.1] | signoff-24 |
| setup at TT and FF | slack >= 0 | +140.7 ps TT, +189.1 ps FF (func); +207.4 and +263.2 ps (mbist); +747.7 and +804.7 ps (scan_shift) [+153.1, +203.5; +203.2, +261.7; +852.1, +885.8] | signoff-24 |
| hold at SS, TT and FF | slack >= 0 (release bar: at least +2 ps at FF) | +11.5 ps SS, +14.7 ps TT, +10.0 ps FF in every mode [+12.6, +12.9, +9.1] | signoff-24 |
| power at 1.0 GHz, peak workload | at most 33.1 mW (goal), 37.7 mW (limit) | 31.92 mW (17.36 mW macros, 7.06 mW clock, 4.17 mW sequential, 3.34 mW combinational), standard cells 14.56 mW, 16.8% below release 2.0; activity from 23,736 to 33,151 ns of the 32x32 workload run; macro power is the stated estimate at 1.0 GHz [34.86] | signoff-24 goal |
| standard-cell area | at most 13,187 um2 (release 1.3 less 10%) | 12,375 um2 [12,370] | signoff-24 goal |
| die area | at most 45,250 um2, 3:2, long side east-west | 255.6 x 170.4 um, 43,554 um2 | signoff-24 goal |
| sustained 32x32 interval | 2,300 cycles | bench 1,883 (peak workload, QP 20 to 28, Q0 0 to 63) and 1,883 (all escape, QP 36 to 41, Q0 0); over whole pairs of CUs 2,009 and 2,176 | signoff-24 bench and goals; run width-2 (`runs/map_width.rst`) |
| sustained 16x16 interval | 650 cycles | bench 518; over whole pairs of CUs 539 | signoff-24 bench and goals; run width-2 |
| mapper width | 16 to 32, planned 32 | 32 | `runs/map_width.rst` |
| placed cells | about 50,000 (estimate) | 96,686 standard cells at sign-off, 910 of them spares and their ties [96,632] | route-24 |
| synthesized cells | at most 150,000 | 88,487 [88,840] | signoff-24 |
| proof against the RTL | every register, output and macro input | `rtl` and `equiv` pass | signoff-24 |
| outline, pins, pin order, ports and macro places as release 2.0 | kept | `frozen` passes against release 2.0's outline DEF: 0 changes | signoff-24 |
| clock insertion at SS | at most 350 ps, release bar 15 ps of margin | 233.7 to 318.5 ps, register mean 289.8 ps (own script), 268.4 ps (sign-off) [224.8 to 317.7] | clock script on route-24, signoff-24 |
| clock skew | at most 80 ps | 47.5 ps SS (sign-off), 53.2 ps SS and 31.6 ps FF (own script, registers) [56.0, 61.1, 39.0] | signoff-24, clock script on route-24 |
| port registers from the mean arrival | within 50 ps | 23.0 ps SS, 12.4 ps FF (sign-off) [17.1, 11.5] | signoff-24 |
| clock slew | at most 60 ps on every pin of both trees | 47.2 ps at TT on the 14,006 register, gate and macro clock pins (`clocks`) [40.4]; 0 of 16,133 core clock and 89 ring clock tree pins over 60 ps at SS, TT or FF in every mode, worst 58.5 ps SS, 47.2 ps TT and 42.6 ps FF [53.3, 42.2, 40.8] | signoff-24, clock script on route-24 |
| slew limit | 320 ps | 0 pins over (worst 270.4 ps at SS) [309.8] | signoff-24 |
| hold buffers | | 1,391 (165 placement, 1,173 global route, 53 ECO) [1,267] | route-24 |
| clock network power | at most 8.67 mW at 1.0 GHz | 7.06 mW [7.82] | signoff-24 |
| SLVT share | at most 28% | 16.2% of cells (own check on the final database) [16.4%] | route-24 |
| utilization | 52% | 52.05% placed with the spares (own check), 53.56% routed [52.09%, 53.55%] | route-24 |
| spare cells | about 1% of the standard-cell area | 65 clusters, 910 cells, 114.7 um2 (0.99%) [59, 826, 0.89%] | route-24 |
| signal layers | M1 to M7 | M2 to M7; clock nets above the leaves on M6 and M7; M8 and M9 power only | route-24 |
| DRC | no violation | 0 markers of the 258 judged rules in the 94 of 468 windows that the deck ran on; 63,143 markers in 18 rules that stock blocks break too are not judged; macros are taken as their LEF pins | signoff-24 |
| LVS | no mismatch | 0 opens of 97,158 nets, 0 shorts | signoff-24 |
| static IR drop | 2.4% at the workload's power | 1.25% (VSS 8.75 mV; VDD 5.98 mV), fed at the 24 bumps; 10.94 mV (VSS) and 7.48 mV (VDD) at 1.25 times the power, against 21 mV [8.86, 5.41 mV] | signoff-24, release-24 |
| coverage | 90% of lines and branches | 99.9% and 99.9% (`coverage`) | signoff-24, and CI |
| mutants | 26 of 30, 14 of 20 | 28 of 30 and 18 of 20 killed (`mutants`) | signoff-24, and CI |
| memory BIST faults | each macro | 24 planted faults, each failing the mbist run with its macro named (`faults` passes) | signoff-24 |

## Status

The block is signed off at release 2.1 (1.0 GHz, 255.6 x 170.4 um, commit
56dc82d) on build route-24: run signoff-24 ended `SIGNOFF PASS`, with
`lock`, `frozen`, `equiv`, `rtl`, `slack`, `clocks`, `electrical`,
`routing`, `drc`, `lvs`, `parasitics`, `power`, `ir`, `gatesim`, `faults`
and the six goals (power, standard-cell area, die area and the three
intervals) passing, and the project's own checks on the release's final
database passed: scan shift through all 16 chains (13,999 flops; the 130
spare flops sit off the chains with their scan enable tied low), four-state
reset of the RTL and the netlist, the clock script in every mode at SS, TT
and FF, SLVT share, utilization, the power targets at 1.0 GHz and the release
margins. Each own check's bad input fails it as it should (`own-checks-bad`).
The hand-off views in `build/handoff/` were built by the same run. The
release bars pass on the same build (run release-24, `SIGNOFF PASS`).
Nothing stands in [signoff/pending](signoff/pending). Release 2.0 stays
signed off on route-21 (runs signoff-21 and release-21), release 1.3 as the
drop-in 1.0 GHz part in 267 x 178 um (build route-12), and release 1.2 at
900 MHz, each on its own commit. Commits after 56dc82d change documents,
records and the Makefiles' metal-only change targets only, not the layout.

The clock script reads clock gate views whose CLK-to-GCLK arcs keep no
condition (`scripts/clock_gate_views.py`), so that in the scan shift mode it
measures insertion and skew at every sink, and it fails on any sink without
one (bad input `tests/cases/clock_gate_arc_disabled.sdc`). The power check
(`scripts/check_power.py`) fails on release 1.0.1's clock power
(`tests/cases/power_release_1_0_1.json`) and on a total over 37.7 mW
(`tests/cases/power_total_over_1ghz.json`); the margin check
(`scripts/check_margins.py`) fails on signoff-10's hold at FF
(`tests/cases/margins_signoff_10.json`).

**RTL freeze.** The RTL was frozen at commit 61b1172. Release 1.2 changed it
once after the freeze, for STATUS bit 4 (the bench run `status_mixed` fails on
the frozen RTL), made in metal only on release 1.1's layout. Release 1.3
changes it once more, in the trellis lanes, for the trellis loop's path group
of the analysis at 1.000 ns (run timing-10, [runs/backend_8.rst](runs/backend_8.rst)
section 1); function, interfaces and the register map are unchanged, and the
testbench is locked as release 1.2's. Release 2.0 changes it once more
(commit b56dcd0): stage C stores the 32x32 escape levels over the samples and
stage F reads them, for the area recovery; function, interfaces, intervals
and the register map are unchanged. Release 2.1 changes it once more (commit
fca04ba): ten register groups take clock gates of their own, for the power
recovery; function, interfaces, intervals and the register map are
unchanged. Release 1.3's outline is 267 x 178 um
with release 1.2's pins, grid and bumps; release 2.0's is 255.6 x 170.4 um
(3:2, long side east-west, die area 43,554 um2), with the same pins in the
same order along each edge, scaled spans, the grid laid again and the same
24 bumps.

Closed:

- The specification, the interface, the reference model and the review table
  (DR-1 to DR-16, the speed grade's SG-1 to SG-5 and the compact outline's
  CO-1 to CO-5), with a covering test or run for each finding.
- The full RTL at `MAP_WIDTH` 32 with STATUS bit 4 and the stored escape
  levels, and the testbench: eleven runs, all passing on the RTL, the
  synthesized and the final netlists; coverage and mutants run in CI.
- The area recovery: 12,370 um2 of standard cells at sign-off, 15.6% below
  release 1.3 (goal: at least 10%), in a 255.6 x 170.4 um outline sized at
  52.0% placed utilization (52.09% measured), by one `make signoff` from a
  clean checkout (route-21), with release 1.3's ports and pin order
  (`frozen`).
- Timing in every mode and corner after extraction: setup +26.9 ps at SS,
  hold +9.1 ps at FF.
- Clock power 7.82 mW and the block 34.86 mW at the peak workload at 1.0 GHz.
- Clock trees: no pin of either tree over 60 ps of slew at SS, TT or FF in
  any mode (worst 53.3 ps at SS), insertion 317.7 ps at the latest (32.3 ps
  under the limit), skew 56.0 ps, port registers within 17.1 ps of the mean.
- Routing, DRC and LVS clean; no pin over the slew or capacitance limit.
- Spare cells: 59 clusters, 826 cells, 0.89% of the standard-cell area, on
  the release's own placement.
- Memory BIST covers each of the twelve macros: 24 planted faults, each named
  in BIST_STATUS ([runs/mbist_faults.rst](runs/mbist_faults.rst)).
- The IR drop report ([doc/ir_report.rst](doc/ir_report.rst)), the
  integration figures and the timing models against the block
  ([runs/model_compare.rst](runs/model_compare.rst)), generated by `make
  docs` from release-21 and route-21. Static drop at 1.25 times the
  workload's power is 6.76 mV on VDD and 11.07 mV on VSS, against 21 mV, fed
  at the same 24 bumps as release 1.3.
- The flow repeats: the scan-order step destroyed buffers in the order of
  their memory addresses, so route-10 and route-12 differed from the clock
  tree stage on; it now takes them in id order. The clock tree stage
  (cts-r9) and the detailed route (drt-r1) repeat byte for byte on route-20's
  input, and on route-21's the clock tree stage (cts-r10) repeats in every
  cell, net, id, connection and place.

Open:

- The timing ECO routes stop on DRT-1231 at scan flops' SE or SI pins that
  they have not touched (route-10, route-12, route-20, route-21); the cause
  inside the router was not found. The retry that routes those pins' nets
  again serves, and the fallback of routing every net again was not used.
- Route-21's clock tree database run again (cts-r10) differs from route-21's
  in 5,713 bytes of an internal table, with every object the same; the
  cause was not found. The ECO rounds and the final stage were not run
  twice for the reproducibility check.
- Timing, power and IR drop through the macros rest on their typical-only
  Liberty and the specification's power estimates; the macros' GDS cells are
  empty.
- The design has about 97,000 standard cells against the 50,000-cell
  estimate (see `runs/map_width.rst`).
- The clock gate copies still pay their clock pins at every edge (release
  1.1's record, [runs/backend_6.rst](runs/backend_6.rst)); release 2.1's
  gates keep their number at 1,284.
- The DRC deck judged one draw of 94 of the 468 windows of route-24's GDS;
  the 18 rules that stock blocks break are not judged.
- The testbench's interval figures, which sign-off's goals judge, are means
  over a window of nine intervals, five of them the shorter of an
  alternating pair, so they read below the sustained interval: 1,883 against
  2,009 (peak workload) and 2,176 (all escape) for 32x32, 518 against 539 for
  16x16, all within the targets (run width-2, `runs/map_width.rst`). The
  bench is locked as release 1.2's and was not changed. In the same run,
  stage F of lone 8x8 and 16x16 CUs with a full predictor took 2.5 to 5.5
  cycles over its figure, which was not traced further.
- The metal-only change path runs only at release 1.2's commit 3cabae5 (as
  `make signoff` there). At this commit it is outside the build and CI, so a
  metal-only change on release 2.1's spares has no runnable target until the
  path is brought back and proven on release 2.1's layout.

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
| `make signoff` | the release from the RTL to the hand-off views in `build/flow/` and `build/handoff/`, its sign-off, the sign-off ECO and sign-off again when the first sign-off run fails or a release margin is missed (`check-margins`), then the own checks and their bad inputs |
| `make spare-picture` | the picture of the spare clusters, `doc/img/spares.png` |
| `make congestion-map` | the routing congestion picture of the global-routed database, `doc/img/congestion.png` |
| `make docs DOCS_RUN=... DOCS_BUILD=...` | the IR drop report, the integration figures and the timing model comparison, from a sign-off run and its build |
| `make clock-power POWER_ODB=... POWER_SPEF=... POWER_REPORT=...` | power by group and the clock network by part and by clock gate, at TT with a sign-off run's activity (`scripts/clock_power.tcl`; an empty `POWER_SPEF` estimates from placement) |

In run route-21 (release 2.0) `make signoff` took 2 hours 12 minutes on this
machine: the stages to the hand-off views 1 hour 42 minutes (global placement
9 minutes, the clock trees 7, global routing 8, detailed routing 36 on 10
threads, the two timing ECO rounds 30 with one DRT-1231 retry), sign-off 22
minutes, and the own checks with their bad inputs 9. In run route-12
(release 1.3), `make signoff` took 3 hours 40 minutes:
the stages to the hand-off views 3 hours 6 minutes (global placement 20
minutes, the clock trees 10, global routing 13, detailed routing 52 on 10
threads, the two timing ECO rounds 73 with one DRT-1231 retry), sign-off 25
minutes, and the own checks with their bad inputs 10. When the first sign-off
run misses a release margin, the sign-off ECO, its route and a second
sign-off add about an hour. Detailed routing needs about 40 GB of memory, and
sign-off's `faults` copies of the project need about 40 GB of free disk.

The project needs these tools on the machine: `signoff` (the sign-off command),
Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.
