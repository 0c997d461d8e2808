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

## Release 1.0

The block is not signed off. The requirements (Verification and sign-off)
count it signed off when one `make signoff` run gives `SIGNOFF PASS` at every
level and the project's own scripts pass. Release 1.0 gives the first but not
the second: one `make signoff` from a clean checkout with an empty build
folder rebuilt the design to GDS and the hand-off views (run route-4) and
ended `SIGNOFF PASS` in sign-off (run signoff-4, 29 checks passed, 5 not
applicable), and the release bars passed on the same build
(`signoff run signoff/plt_search.toml --release`, 30 checks passed, run
release-4). The project's clock script then failed on three of the 16,597
core clock tree buffer inputs, against 60 ps on every pin of both trees:
65.1 ps at TT at `core_clk_tree_0_6/A` and 70.0 ps at SS at
`core_clk_balance_a_branch_62/A`, so `make signoff` exits with status 2.
The miss stands in [signoff/pending](signoff/pending) as `clock_tree_slew`.

Release 1.0 is rebuilt by commit 50d517e:

    git checkout 50d517e && make signoff

The build of route-4 is that of commit 4af406f (the run started from 244f9a9,
and 4af406f, a fallback of the ECO route step, was pulled into that checkout
during global route, before any stage that reads the files it changed).
Commits from 4af406f to 50d517e change documents, the pending list and the
Makefile's export of `FLOW_HOME`'s default only. A second run of
`make signoff` from a clean checkout of commit 66c08f2 with an empty build
folder (runs route-5 and signoff-5) rebuilt the same design: its final
netlist, DEF, SPEF (but for its date line) and SS timing model are the same
bytes as route-4's, its sign-off figures in `runs/signoff.csv` are the same,
it ended `SIGNOFF PASS` in sign-off, and the clock script failed on the same
three pins.

## Targets and results

Figures are from build route-4 and its sign-off run signoff-4, unless a row
names another run. The record is [runs/backend_4.rst](runs/backend_4.rst).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS, 5% OCV | 1.111 ns, slack >= 0 | +16.2 ps (func and mbist), +548 ps (scan_shift) | signoff-4 |
| setup at TT and FF | slack >= 0 | +171 ps TT, +237 ps FF (func); +290 and +402 ps (mbist) | signoff-4 |
| hold at SS, TT and FF | slack >= 0 | +25.6 ps SS, +19.8 ps TT, +10.1 ps FF (func and scan_shift), +10.8 ps FF (mbist) | signoff-4 |
| sustained 32x32 interval | 2,300 cycles | 1,885 (peak workload), 1,885 (all escape) | signoff-4 bench |
| sustained 16x16 interval | 650 cycles | 519 | signoff-4 bench |
| mapper width | 16 to 32, planned 32 | 32 | `runs/map_width.rst` |
| placed cells | about 50,000 (estimate) | 99,953 routed | signoff-4 |
| synthesized cells | at most 150,000 | 96,346 (89,252 logic) | signoff-4 |
| proof against the RTL | every register, output and macro input | `rtl` passes | signoff-4 |
| clock insertion at SS | at most 350 ps | 259.8 to 326.8 ps (mean at the registers 303.1 ps) | clock script on route-4 |
| clock skew | at most 80 ps | 38.3 ps SS, 30.0 ps FF (registers) | clock script on route-4 |
| port registers from the mean arrival | within 50 ps | 7.8 ps SS, 8.9 ps FF | signoff-4 |
| clock-pin slew at TT | at most 60 ps | 42.6 ps on the 14,218 register, gate and macro clock pins (`clocks` passes); 65.1 ps on 3 of 16,597 tree buffer inputs (clock script), open | signoff-4, route-4 |
| slew limit | 320 ps | 0 pins over (worst 317.8 ps at FF) | signoff-4 |
| hold buffers | | 2,088 (277 placement, 1,672 global route, 139 ECO); 2,307 in route-3, 15,528 in route-2 | route-4 |
| clock network power | | 10.2 mW (9.9 mW in signoff-3, 12.4 mW in signoff-2) | signoff-4 |
| SLVT share | at most 28% | 12.9% of cells (own check on the final database) | route-4 |
| utilization | 52% | 51.95% placed (own check), 53.5% routed | route-4, signoff-4 |
| outline | 3:2, long side east-west, 47,526 um2 | 267 x 178 um, 47,526 um2 (goal met) | signoff-4 |
| signal layers | M1 to M7 | M2 to M7, clock nets on M6 and M7, M8 and M9 power only | route-4 |
| DRC | no violation | 0 markers of the 258 judged rules in the 98 of 486 windows that the deck ran on, and in two more draws of 98 windows (seeds 2 and 3); 66,494 markers in 18 rules that stock blocks break too are not judged; macros are taken as their LEF pins | signoff-4 |
| LVS | no mismatch | 0 opens, 0 shorts | signoff-4 |
| static IR drop | 2.4% at the workload's power | 1.49% (VSS 10.4 mV; VDD 6.03 mV), fed at the 24 bumps | signoff-4 |
| power at 900 MHz, peak workload | | 35.5 mW (15.6 mW macros, 10.2 mW clock), activity from 24,641 to 35,110 ns of the 32x32 workload run; macro power is the stated estimate | signoff-4 |
| coverage | 90% of lines and branches | 99.9% and 99.9% (`coverage`) | signoff-4, and CI |
| mutants | 26 of 30, 14 of 20 | 93.3% and 90.0% killed (`mutants`) | signoff-4, and CI |
| memory BIST faults | each macro | 24 planted faults, each failing the mbist run with its macro named (`faults` passes) | signoff-4 |

## Status

The block is not signed off: the project's clock script fails on three core
clock tree buffer inputs (65.1 ps at TT, 70.0 ps at SS, against 60 ps; the
`clock_tree_slew` row of [signoff/pending](signoff/pending)), so the
`make signoff` of release 1.0 exits with status 2. Sign-off itself ended
`SIGNOFF PASS` in run signoff-4, with `slack`, `clocks`, `electrical`,
`routing`, `drc`, `lvs`, `parasitics`, `power`, `ir`, `rtl`, `gatesim`,
`faults` and the goal on the die area passing. The hand-off views in
`build/handoff/` were built by the same run.

The project's clock script reads clock gate views whose CLK-to-GCLK arcs keep
no condition (`scripts/clock_gate_views.py`), so that in the scan shift mode
it measures insertion and skew at every sink (it had left the 14,112 sinks
behind held-open gates without an arrival), and it fails on any sink without
one. On route-4's final database it gives the same insertion and skew in
scan shift as in the functional mode, and it still fails there on the three
tree buffer inputs.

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
- Timing in every mode and corner after extraction: setup +16.2 ps at SS,
  hold +10.1 ps at FF.
- Clock trees: clock-pin slew within 60 ps at TT on every register, gate and
  macro clock pin, insertion 326.8 ps at the latest (23 ps under the limit),
  skew 38.3 ps (42 ps under), port registers within 10 ps of the mean. Clock
  nets are routed on M6 and M7 at the default width.
- Routing, DRC and LVS clean; no pin over the slew or capacitance limit. The
  enable nets of copied clock gates and the scan enable get buffer trees at
  the clock tree stage.
- Hold repair: scan chains stitched in clock tree order and one repair at
  global route, 2,088 hold buffers against 15,528 in route-2.
- Memory BIST covers each of the twelve macros: 24 planted faults, each named
  in BIST_STATUS ([runs/mbist_faults.rst](runs/mbist_faults.rst)).
- The IR drop report ([doc/ir_report.rst](doc/ir_report.rst)), the
  integration notes and figures, and the timing models against the block
  ([runs/model_compare.rst](runs/model_compare.rst), within 0.7 ps at SS and
  0.5 ps at FF on 33 arcs), generated by `make docs` from signoff-4 and
  route-4. Static drop is 6.03 mV on VDD and 10.4 mV on VSS, 7.54 and 13.0 mV
  at 1.25 times the workload's power, against 21 mV. Scan chains hold 14,211 of the
  14,218 flops (the 7 left off are synchronizer and reset synchronizer
  stages), and 14,161 flops sit behind clock gates.

Open:

- The project's clock script finds 3 of 16,597 core clock tree buffer inputs
  over 60 ps: 65.1 ps at TT (`core_clk_tree_0_6/A`) and 70.0 ps at SS
  (`core_clk_balance_a_branch_62/A`). They end two top-level tree nets whose
  routes run partly on M4 and M5. Three attempts are recorded: double-width
  clock wires (route-3, illegal in the kit), clock wires on M6 and M7
  (route-4), and shorter repeater reach (cts-6, rejected at global route since
  it put the latest arrival within 10 ps of the insertion limit).
- A fourth attempt at the three tree buffer inputs
  ([runs/backend_5.rst](runs/backend_5.rst)) found two causes: the global
  router's overflow iterations moved 23 clock nets above the leaves off M6
  and M7 where their buffers sat under the power straps, and a tree driver
  legalized beside the map_v macros kept four loads 65 to 72 um away on
  their far side. The flow from commit 8c4967c keeps those buffers clear of
  the straps, splits tree groups at macros and starts far balancing chains
  beside their driver. On the release placement, at global route, no tree
  pin is over 60 ps (worst 53.1 ps at SS, 45.6 ps at TT) and the latest
  register arrival is 293.6 ps (321.1 ps in route-4). No full run of that
  flow has finished yet, so release 1.0 stays the build of 50d517e.
- Timing, power and IR drop through the macros rest on their typical-only
  Liberty and the specification's power estimates; the macros' GDS cells are
  empty.
- The design has about 100,000 placed cells against the 50,000-cell estimate
  (see `runs/map_width.rst`).

Own checks on the final database of route-4: scan shift through all 16 chains
(14,211 flops), four-state reset of the RTL and the netlist, SLVT share and
utilization pass; the clock script fails on the 3 tree buffer inputs above.
Each own check's bad input fails it as it should (`own-checks-bad`).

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

A full run from a clean checkout took two hours and 23 minutes to the end of
sign-off in run route-4 (detailed routing 35 minutes on 10 threads, each ECO
route about 19 minutes), and detailed routing needs about 40 GB of memory.

The project needs these tools on the machine: `signoff` (the sign-off command),
Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.
