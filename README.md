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

## Release 1.1

Release 1.1 of the block is signed off as the requirements (Verification
and sign-off) define it: one `make signoff` from a clean checkout of commit
3a8b29d with an empty build folder rebuilt the design to GDS and the
hand-off views (run route-7, 12:18 to 15:06, 168 minutes), ended
`SIGNOFF PASS` in sign-off (run signoff-7, 29 checks passed, 5 not
applicable), and every one of the project's own checks passed on the final
database, each also failing on its bad input; make ended without an error.
The release bars pass on the same build:
`signoff run signoff/plt_search.toml --release` ended `SIGNOFF PASS`, 30
checks passed (run release-7). Nothing stands in
[signoff/pending](signoff/pending).

Release 1.1 is the block's first power recovery. At the peak workload, at TT
with the final parasitics (sign-off's `power` figures):

| power (mW) | release 1.0.1 (signoff-6) | release 1.1 (signoff-7) | target |
| --- | --- | --- | --- |
| clock network | 10.38 | 7.28 (-29.8%) | at most 7.8 |
| sequential | 5.86 | 5.86 | |
| combinational | 3.82 | 3.82 | |
| macros (stated estimates) | 15.63 | 15.63 | |
| total | 35.69 | 32.59 | at most 33.1 |

The split of release 1.0.1's clock power by part and by clock gate, the
changes chosen from it, their trials and the release run are in
[runs/backend_6.rst](runs/backend_6.rst). The clock tree's buffers are sized
to their loads (they were BUFx16f at every level) and the balancing chains
are BUFx2 and stop 30 ps short of the latest arrival (they were BUFx4f and
stopped 10 ps short): the tree buffers, repeaters and macro clock buffers
drew 4.6 mW and now 3.1 mW, the chains 2.6 mW and now 0.9 mW. The RTL and
its clock gate enables are unchanged. The power targets are held by the own
check `check-power` against the sign-off run's report; sign-off itself
judges no power limit.

Release 1.1 is commit 6d3df63. It is rebuilt by

    git checkout 6d3df63 && make signoff

Its build is that of 3a8b29d, from which route-7 ran: the commits after
3a8b29d change documents and run records only. Later commits add records
only.

Release 1.0.1 (commit ed641e1, build of 8c4967c, run route-6) is rebuilt by

    git checkout ed641e1 && make signoff

and release 1.0 (build route-4) by `git checkout 50d517e && make signoff`.
Release 1.0 ended `SIGNOFF PASS` in sign-off but was not signed off, since
the clock script failed on three clock tree pins, which release 1.0.1 closed
([runs/backend_5.rst](runs/backend_5.rst)).

## Targets and results

Figures are from build route-7 and its sign-off run signoff-7, unless a row
names another run; release 1.0.1's figures (route-6, signoff-6) are in
brackets where they differ. The records are
[runs/backend_6.rst](runs/backend_6.rst) and
[runs/paths_signoff7.rst](runs/paths_signoff7.rst).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS, 5% OCV | 1.111 ns, slack >= 0 (release 1.1: at least +10 ps) | +12.5 ps (func and mbist), +549.0 ps (scan_shift) [+16.7, +542.6] | signoff-7 |
| setup at TT and FF | slack >= 0 | +172.6 ps TT, +236.4 ps FF (func); +294.4 and +417.4 ps (mbist); +673.2 and +743.3 ps (scan_shift) [+180.4, +243.7; +280.1, +415.3; +667.0, +736.7] | signoff-7 |
| hold at SS, TT and FF | slack >= 0 (release 1.1: at least +2 ps at FF) | +13.1 ps SS, +12.3 ps TT, +8.3 ps FF in every mode [+22.0, +12.1, +2.1] | signoff-7 |
| sustained 32x32 interval | 2,300 cycles | 1,885 (peak workload), 1,885 (all escape) | signoff-7 bench |
| sustained 16x16 interval | 650 cycles | 519 | signoff-7 bench |
| mapper width | 16 to 32, planned 32 | 32 | `runs/map_width.rst` |
| placed cells | about 50,000 (estimate) | 99,394 routed [99,715] | signoff-7 |
| synthesized cells | at most 150,000 | 96,346 (89,252 logic) | signoff-7 |
| proof against the RTL | every register, output and macro input | `rtl` passes | signoff-7 |
| clock insertion at SS | at most 350 ps | 231.1 to 301.2 ps, register mean 280.8 ps [237.7 to 299.4] | clock script on route-7 |
| clock skew | at most 80 ps | 41.1 ps SS, 30.8 ps FF (registers) [30.9, 25.6] | clock script on route-7 |
| port registers from the mean arrival | within 50 ps | 12.4 ps SS, 8.9 ps FF [11.0, 9.5] | signoff-7 |
| clock slew | at most 60 ps at TT on every pin of both trees | 39.5 ps on the 14,218 register, gate and macro clock pins (`clocks`) [40.6]; 0 of 16,308 tree pins over 60 ps at SS, TT or FF in every mode, worst 54.1 ps SS, 49.5 ps TT and 48.6 ps FF at `core_clk_tree_1_12/A` [53.4 ps SS and 40.6 ps TT at a register clock pin] | signoff-7, clock script on route-7 |
| slew limit | 320 ps | 0 pins over (worst 310.8 ps at FF) [312.1] | signoff-7 |
| hold buffers | | 1,809 (277 placement, 1,414 global route, 118 ECO) [1,809: 277, 1,458, 74] | route-7 |
| clock network power | release 1.1: at most 7.8 mW | 7.28 mW [10.38 mW] | signoff-7 |
| SLVT share | at most 28% | 12.6% of cells (own check on the final database) [12.9%] | route-7 |
| utilization | 52% | 51.95% placed (own check), 53.25% routed [53.5%] | route-7, signoff-7 |
| outline | 3:2, long side east-west, 47,526 um2 | 267 x 178 um, 47,526 um2 (goal met) | signoff-7 |
| signal layers | M1 to M7 | M2 to M7; clock nets above the leaves on M6 and M7; M8 and M9 power only | route-7 |
| DRC | no violation | 0 markers of the 258 judged rules in the 98 of 486 windows that the deck ran on, and on a second draw of 98 windows (seed 2, run drc-7); 66,584 markers in 18 rules that stock blocks break too are not judged; macros are taken as their LEF pins | signoff-7, drc-7 seed 2 |
| LVS | no mismatch | 0 opens, 0 shorts | signoff-7 |
| static IR drop | 2.4% at the workload's power | 1.12% (VSS 7.82 mV; VDD 4.52 mV) [1.51%], fed at the 24 bumps; 9.78 mV (VSS) and 5.65 mV (VDD) at 1.25 times the power, against 21 mV | signoff-7 |
| power at 900 MHz, peak workload | release 1.1: at most 33.1 mW | 32.59 mW (15.63 mW macros, 7.28 mW clock), activity from 24,641 to 35,110 ns of the 32x32 workload run; macro power is the stated estimate [35.69 mW] | signoff-7 |
| coverage | 90% of lines and branches | 99.9% and 99.9% (`coverage`) | signoff-7, and CI |
| mutants | 26 of 30, 14 of 20 | 93.3% and 90.0% killed (`mutants`) | signoff-7, and CI |
| memory BIST faults | each macro | 24 planted faults, each failing the mbist run with its macro named (`faults` passes) | signoff-7 |

## Status

The block is signed off at release 1.1: run signoff-7 ended `SIGNOFF PASS`,
with `slack`, `clocks`, `electrical`, `routing`, `drc`, `lvs`, `parasitics`,
`power`, `ir`, `rtl`, `gatesim`, `faults` and the goal on the die area
passing, and the project's own checks on route-7's final database passed:
scan shift through all 16 chains (14,211 flops), four-state reset of the RTL
and the netlist, the clock script in every mode at SS, TT and FF, SLVT share,
utilization and the power targets. Each own check's bad input fails it as it
should (`own-checks-bad`). The hand-off views in `build/handoff/` were built
by the same run.

The clock script reads clock gate views whose CLK-to-GCLK arcs keep no
condition (`scripts/clock_gate_views.py`), so that in the scan shift mode it
measures insertion and skew at every sink, and it fails on any sink without
one (bad input `tests/cases/clock_gate_arc_disabled.sdc`). The power check
(`scripts/check_power.py`) fails on release 1.0.1's figures
(`tests/cases/power_release_1_0_1.json`).

**RTL freeze.** The RTL is frozen at commit 61b1172 (the last change to
`rtl/`); release 1.1 changed no RTL. A later RTL change needs a reason from a
report, a review or a failing test. The testbench equals its locked copy. The
outline is fixed at 267 x 178 um (3:2, long side east-west, die area 47,526
um2), sized from the placed design so that standard cells, taps and macros
fill 52% of the core.

Closed:

- The specification, the interface, the reference model and the review table
  (DR-1 to DR-16), with a covering test or run for each finding.
- The full RTL at `MAP_WIDTH` 32, and the testbench: ten runs, all passing on
  the RTL, the synthesized and the final netlists; coverage and mutants run in
  CI.
- The final netlist is proved against the RTL (`rtl`): synthesis keeps every
  register as a flip-flop of its own name.
- Timing in every mode and corner after extraction: setup +12.5 ps at SS,
  hold +8.3 ps at FF.
- Clock power: 7.28 mW at the peak workload, 29.8% under release 1.0.1's
  10.38 mW; the block's total 32.59 mW. Tree buffers sized to their loads,
  BUFx2 balancing chains up to 30 ps short of the latest arrival
  ([runs/backend_6.rst](runs/backend_6.rst)).
- Clock trees: no pin of either tree over 60 ps of slew at SS, TT or FF in
  any mode (worst 54.1 ps at SS), insertion 301.2 ps at the latest (48.8 ps
  under the limit), skew 41.1 ps (38.9 ps under), port registers within
  12.7 ps of the mean. Buffers on clock nets above the leaves stand clear of
  the M6 and M7 straps, so that those nets stay on M6 and M7; tree groups
  are split at macros; far balancing chains start beside their driver.
- Routing, DRC and LVS clean; no pin over the slew or capacitance limit. The
  enable nets of copied clock gates and the scan enable get buffer trees at
  the clock tree stage.
- Hold repair: scan chains stitched in clock tree order and one repair at
  global route, 1,809 hold buffers, as in route-6, against 2,088 in route-4
  and 15,528 in route-2.
- Memory BIST covers each of the twelve macros: 24 planted faults, each named
  in BIST_STATUS ([runs/mbist_faults.rst](runs/mbist_faults.rst)); the
  gate-level mbist run passes on route-7's final netlist from three seeds
  and all ones (signoff-7).
- The IR drop report ([doc/ir_report.rst](doc/ir_report.rst)), the
  integration notes and figures, and the timing models against the block
  ([runs/model_compare.rst](runs/model_compare.rst), within 0.7 ps at SS and
  0.5 ps at FF on 33 arcs), generated by `make docs` from signoff-7 and
  route-7. Static drop is 4.52 mV on VDD and 7.82 mV on VSS, 5.65 and 9.78
  mV at 1.25 times the workload's power, against 21 mV. Scan chains hold
  14,211 of the 14,218 flops (the 7 left off are synchronizer and reset
  synchronizer stages), and 14,161 flops sit behind clock gates.

Open:

- Timing, power and IR drop through the macros rest on their typical-only
  Liberty and the specification's power estimates; the macros' GDS cells are
  empty.
- The design has about 100,000 placed cells against the 50,000-cell estimate
  (see `runs/map_width.rst`).
- Setup at SS after extraction is +12.5 ps, against +16.7 ps in release
  1.0.1: met, 2.5 ps above release 1.1's bar of +10 ps.
- Each clock gate copy still pays its clock pin at every edge: 1,343 copies
  draw 1.57 mW of internal power, and their 2.35 fF clock pins most of the
  leaf level's 1.49 mW of switching power. Larger groups need a stronger
  gate than ICGx4 (trials 3 and 8), and gated trees below the rarely enabled
  gates were tried once and not pursued (trials 10 and 11).
- The DRC deck judged two draws of 98 of the 486 windows of route-7's GDS
  (the run's own and seed 2, run drc-7, 67,645 markers in the unjudged stock
  rules); the 18 rules that stock blocks break are not judged.
- `make signoff` from the release commit itself was not run again; route-7
  ran from 3a8b29d, and the later commits change no input of the build.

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

A full `make signoff` from a clean checkout took 168 minutes in run route-7
(12:18 to 15:06): the flow's stages 129 minutes (detailed routing 38 minutes
on 10 threads, each ECO route about 21 minutes), sign-off about 30 minutes
and the own checks with their bad inputs about 9 minutes. Detailed routing needs about
40 GB of memory.

The project needs these tools on the machine: `signoff` (the sign-off command),
Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.
