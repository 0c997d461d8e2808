Back end, sixth run: clock network power
========================================

Release 1.0.1 (build route-6, sign-off run signoff-6) drew 35.7 mW at the peak
workload at TT with the final parasitics, 10.38 mW of it in the clock network:
29% of the block and 52% of what its standard cells draw. This record holds
where that power went, the changes chosen from it and their trials at the clock
tree stage and at global route on the release placement, and the release run
of release 1.1.

Power figures here come from ``scripts/clock_power.tcl`` (``make
clock-power``), which reads a database, its parasitics and the activity file of
a sign-off run, and sums each cell's power at TT by sign-off's groups: sequential
is every register cell, clock every other cell with an output that carries a
clock, macro every block (their power is the specification's stated estimate
and is not summed here), combinational the rest. It also splits the clock group
by part and gives, for each of the RTL's clock gates, its copies, the registers
below them and the share of the window's cycles in which it lets the clock
through.

1. Where the clock power goes (release 1.0.1)
---------------------------------------------

Run on route-6's final database with signoff-6's TT parasitics and signoff-6's
activity (``make clock-power`` with ``SIGNOFF_OUT`` at signoff-6's folder), the
script gave the groups that signoff-6 reported to within 0.01 mW:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - signoff-6's report
     - ``clock_power.tcl``
   * - clock network
     - 10.376
     - 10.383
   * - sequential
     - 5.862
     - 5.862
   * - combinational
     - 3.821
     - 3.811
   * - macros (stated estimates)
     - 15.631
     - not summed

The clock network by part. A gate's switching power is that of its output net,
the gated leaf net (its registers' clock pins and the wire); a buffer's is that
of the net it drives, so the leaf-level tree buffers carry the nets to the
clock gates' clock pins, and the ungated leaf nets are the buffer outputs that
drive registers or macro clock pins directly.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - trunk (BUFx16f every 75 um)
     - 3
     - 0.026
     - 0.022
     - 0.000
     - 0.048
   * - tree level 2 (BUFx16f)
     - 5
     - 0.041
     - 0.064
     - 0.000
     - 0.105
   * - tree level 1 (BUFx16f)
     - 33
     - 0.269
     - 0.356
     - 0.002
     - 0.626
   * - tree level 0, driving the clock gates (BUFx16f)
     - 247
     - 2.141
     - 1.405
     - 0.013
     - 3.558
   * - repeaters (BUFx16f)
     - 14
     - 0.134
     - 0.044
     - 0.001
     - 0.179
   * - macro clock buffers (BUFx16f)
     - 15
     - 0.118
     - (in ungated leaf nets)
     - 0.001
     - 0.119
   * - balancing chains (BUFx4f; 9 chain heads BUFx16f)
     - 812
     - 1.802
     - 0.805
     - 0.011
     - 2.618
   * - clock gates (ICGx4), internal and leakage
     - 1,343
     - 1.381
     -
     - 0.057
     - 1.438
   * - gated leaf nets
     - 1,343
     -
     - 1.495
     -
     - 1.495
   * - ungated leaf nets
     - 59
     -
     - 0.181
     -
     - 0.181
   * - ring clock (its tree, gates and leaf nets)
     - 23
     - 0.009
     - 0.006
     - 0.001
     - 0.016
   * - **clock network**
     - 2,495
     - 5.920
     - 4.378
     - 0.085
     - **10.383**

Beside it, the register clock pins' internal power, which the sequential group
carries: 5.335 mW of the registers' 5.520 mW internal power (each register's
internal power less its internal power with its clock pin held still, all
registers at once).

The RTL's clock gates, by family (132 gates, 1,347 cells with their copies,
14,161 registers behind them; the gate's power is its cells' internal and
leakage power and its gated leaf nets):

.. list-table::
   :header-rows: 1

   * - gate
     - gates
     - copies
     - registers
     - enabled (share of cycles)
     - power (mW)
   * - ``u_mapper.u_clock_gate``
     - 1
     - 293
     - 3,827
     - 0.439
     - 0.911
   * - ``u_traceback.u_clock_gate``
     - 1
     - 287
     - 3,091
     - 0.345
     - 0.669
   * - ``u_lane_h.u_clock_gate``
     - 1
     - 154
     - 1,443
     - 0.517
     - 0.459
   * - ``u_lane_v.u_clock_gate``
     - 1
     - 147
     - 1,443
     - 0.517
     - 0.448
   * - ``u_side.u_clock_gate``
     - 1
     - 35
     - 318
     - 0.572
     - 0.108
   * - ``u_side.g_record[*].g_palette[*].u_palette_gate``
     - 62
     - 157
     - 1,860
     - 0.0002
     - 0.082
   * - ``u_hist.u_clock_gate``
     - 1
     - 20
     - 223
     - 0.436
     - 0.056
   * - ``u_select.u_clock_gate``
     - 1
     - 52
     - 452
     - 0.101
     - 0.053
   * - ``u_ingest.u_clock_gate``
     - 1
     - 22
     - 152
     - 0.436
     - 0.048
   * - ``u_select.g_rank[*].u_rank_gate``
     - 31
     - 62
     - 558
     - 0.015 to 0.035
     - 0.042
   * - ``u_side.g_record[*].g_cost[*].u_cost_gate``
     - 24
     - 68
     - 384
     - 0.0002
     - 0.035
   * - ``u_side.g_record[*].u_header_gate``
     - 2
     - 18
     - 52
     - 0.0002
     - 0.009
   * - ``u_side.g_record[*].u_summary_gate``
     - 2
     - 16
     - 150
     - 0.0002
     - 0.009
   * - ``u_regs.u_clock_gate``
     - 1
     - 8
     - 118
     - 0.0005
     - 0.004
   * - ``u_ring_node.u_clock_gate`` (ring clock)
     - 1
     - 4
     - 49
     - 1.000
     - 0.003
   * - ``u_mbist.u_clock_gate``
     - 1
     - 4
     - 41
     - 0.0000
     - 0.002

**Where the activity comes from.** Every figure above uses the activity of
signoff-6's gate-level run: the final netlist simulated by sign-off over the
workload's peak window (24,641 to 35,110 ns), one density and duty for every
pin. Sign-off's own power run found no pin without it. The script sets the
clock network's pins itself, walking from each clock port: the ports' measured
activity (core clock 1.80e9 transitions a second, 0.5 duty), passed through
buffers, and at each clock gate's output the measured activity of that gate's
output in the run (every copy of a gate shares its enable); a gate that the run
does not name fails the script. On route-6 these are the run's own values. No
part rests on a default activity; the enable shares above are measured, not
assumed.

**What the split shows.**

- The tree buffers are sized for the heaviest net on every net: 285 BUFx16f
  with the trunk's 3 draw 4.34 mW, 3.56 mW of it at the leaf level, where each
  buffer drives about six clock gates within 20 um. A BUFx16f draws about four
  times the internal energy of a BUFx4f per edge (Liberty, SLVT TT) and loads
  its driver with 2.5 fF against 1.1 fF.
- The balancing chains, which only add delay, draw 2.62 mW: 812 BUFx4f at
  every clock edge, since every chain stands above the clock gates. The
  balancing raised every sink earlier than the latest arrival less 10 ps,
  which on the release placement was most of them (median 276 ps against a
  latest 309 ps before balancing).
- Each clock gate copy costs its clock pin's internal energy at every edge
  (1.38 mW for the 1,343 copies) and its clock pin's 2.35 fF on the tree (about
  1.4 mW of the leaf level's switching power), whether or not it is enabled.
  The copies exist for slew and insertion: at 16 registers within 20 um an
  ICGx4 keeps its leaf net under 50 ps at SS.
- The gated leaf nets (1.50 mW) and the register clock pins (5.34 mW in the
  sequential group) follow the enables, which the RTL sets; the split gives no
  reason to change an enable, so the RTL is unchanged.

2. Changes and trials
---------------------

Each trial below starts from route-6's placed database (``5_2_place.odb``) and
runs the flow's clock tree stage; the chosen ones also ran its global route
stage. Power is the clock network's at TT with signoff-6's activity, on
placement estimates (clock wires on M6, as the clock tree stage estimates them)
after the clock tree stage, and on the global route stage's parasitics after
global route. Insertion, skew, port registers and slew are the project's clock
script (functional mode, SS, on the same parasitics). The trials are run
cts-8.

.. list-table::
   :header-rows: 1

   * - trial
     - change against route-6's flow
     - clock power (mW)
     - latest before balancing (ps)
     - insertion at SS (ps)
     - skew (ps)
     - worst tree pin slew at SS (ps)
     - verdict
   * - route-6
     - none
     - 10.63 (global route 10.69)
     - 309.0
     - 252.7 to 315.2 (global route 254.3 to 314.8)
     - 27.9 (29.0)
     - 52.2 (53.1)
     - the reference
   * - 1
     - every tree buffer, repeater and macro clock buffer sized to its load for 45 ps; clock gates sized ICGx1 to ICGx4
     - 8.25
     - 339.3
     - 283.7 to 349.9
     - 33.2
     - 49.4
     - upper levels too slow
   * - 2
     - 1, and balancing chains of BUFx2
     - 7.34
     - 339.3
     - 281.1 to 359.7
     - 44.1
     - 49.4
     - latest arrival too late
   * - 3
     - 2, and gate groups of 32 registers within 30 um
     - 5.95
     - 389 to 426 after balancing
     - 329.1 to 425.9
     - 54.6
     - 132.5 (3,140 pins over 60 ps)
     - rejected: an ICGx4 cannot drive the larger groups
   * - 4
     - leaf level and macro buffers sized for 45 ps, upper levels and repeaters kept BUFx16f, BUFx2 chains, gates ICGx4
     - 7.94
     - 315.7
     - 254.0 to 334.0
     - 44.8
     - 49.2
     - chains overshoot: latest 334.5 after balancing
   * - 5
     - 4, with upper levels and repeaters sized for 30 ps
     - 7.80 (global route 7.83)
     - 319.7
     - global route 259.4 to 336.0
     - 45.8
     - 51.3
     - too little saving
   * - 6
     - 5, balancing window 20 ps
     - 7.67 (global route 7.71)
     - 319.7
     - global route 247.9 to 328.7
     - 47.6
     - 56.0
     - too little room for extraction
   * - 7
     - 5, balancing window 30 ps
     - 7.40
     - 319.7
     - 236.5 to 322.9
     - 52.2
     - 59.2 (``core_clk_tree_1_12/A``)
     - taken on to trial 12
   * - 8
     - 6, gate groups of 20 registers within 24 um
     - 7.76
     - 389.4
     - not read
     -
     -
     - rejected: latest arrival
   * - 9
     - 6, first balancing pass rounding each need down
     - not read
     - 316.9 after the first pass
     - not read
     -
     -
     - stopped in its setup repair (STA-0576) with the flow's script changed under it; 514 chain buffers against 490 in trial 6, not repeated
   * - 10, 11
     - 7 (10) or 6 (11), with the rarely enabled gates (side records, ranks, registers, BIST) in groups of up to 64 within 50 um, each with a gated tree of BUFx4f
     - 8.00, 8.01
     - 465.7
     - 366.1 to 483.3
     - 64.0
     - 55.4
     - rejected: the trunk's tap moved with the sinks' centre, a gated net took a repeater, and 744 chain buffers
   * - 12
     - 7, and chain buffers sized for 45 ps among BUFx2 and BUFx4f (none needed it)
     - 7.40 (global route 7.43)
     - 319.7
     - global route 234.9 to 320.7; TT 183.9 to 245.2
     - 51.5 (TT 36.3)
     - 59.7 at SS, 53.2 at TT (``core_clk_tree_1_12/A``)
     - taken on to trial 13
   * - 13
     - 12, with BUFx24 as the largest tree size (29 of the upper levels' cells took it)
     - 7.51 (global route 7.55)
     - 323.0
     - 249.1 to 321.4 (global route 247.9 to 320.7; TT 192.9 to 250.8)
     - 41.2 (global route 42.1, TT 35.3)
     - 55.4 (global route 58.5 at SS, 53.9 at TT, ``core_clk_tree_1_12/A``)
     - chosen for release 1.1

At global route, trial 13 against route-6's flow on the same placement (power
at TT on the global route stage's parasitics, signoff-6's activity):

.. list-table::
   :header-rows: 1

   * - part (mW)
     - route-6's flow
     - trial 13
   * - trunk
     - 0.053
     - 0.052
   * - tree levels 2, 1 and 0
     - 0.112, 0.667, 3.669
     - 0.135, 0.658, 2.239
   * - repeaters and macro clock buffers
     - 0.190, 0.119
     - 0.101, 0.060
   * - balancing chains
     - 2.675 (812 cells)
     - 0.946 (472 cells)
   * - clock gates, internal and leakage
     - 1.450
     - 1.589
   * - gated and ungated leaf nets
     - 1.555, 0.185
     - 1.555, 0.196
   * - ring clock
     - 0.016
     - 0.015
   * - **clock network**
     - **10.691**
     - **7.546** (-29.4%)
   * - sequential, combinational
     - 5.879, 3.886
     - 5.879, 3.888

Hold repair at global route inserted 1,414 buffers (route-6's flow on the same
placement: 1,458). Setup before that repair was -45.3 ps at SS (-66.1 ps), and
0 after it in both.

What was kept, and why:

- **Tree buffers sized to their loads** (``size_clock_cells`` in
  ``flow/clock_trunk.tcl``): the leaf level and the macro clock buffers for
  45 ps of slew at SS on placement estimates, the upper levels and repeaters
  for 30 ps, from BUFx4f up through BUFx6f, BUFx8, BUFx12f and BUFx16f to
  BUFx24. Saves 1.56 mW at global route: a buffer's internal energy grows with
  its size, and a smaller buffer's input loads its driver less. The upper
  levels keep the tighter slew because every sink's path crosses them: sized
  for 45 ps they put the latest arrival 30 ps later (trial 1). BUFx24, with
  the input capacitance of BUFx16f, serves only where a BUFx16f misses 30 ps;
  it took the skew from 51.5 to 42.1 ps at global route (trials 12, 13).
- **Balancing chains of BUFx2, up to 30 ps short of the latest arrival**
  (``CTS_BALANCE_BUFFER``, ``CTS_BALANCE_WINDOW_PS``): saves 1.73 mW. BUFx2
  draws about half the internal energy of BUFx4f per edge with half its input
  capacitance, and the wider window leaves the sinks within 30 ps of the
  latest without a chain (472 chain cells against 812). The cost is skew:
  42.1 ps at SS at global route against 29.0 ps, within the 80 ps limit.
- The clock gates' own power rose by 0.14 mW: their clock pins see the slower
  slew of the smaller leaf-level buffers.

What was not kept:

- Clock gate cells sized to their groups (ICGx1 to ICGx4, trial 1): 0.06 mW
  at the clock tree stage, for more delay at every gated sink.
- Larger gate groups (trials 3 and 8): an ICGx4 cannot drive 20 or 32
  registers within the slew limit or the insertion limit, and the kit's larger
  gates (the DC variants) have a clock pin of 6.4 fF against 2.35 fF.
- Gated trees below the rarely enabled gates (trials 10 and 11): they moved
  the trunk's tap with the sinks' centre and made a longer path than the
  balancing could absorb; not pursued further in this release.
- A first balancing pass rounding down (trial 9).
- No enable was changed: the split gives no gate that holds its registers
  while enabled, so the RTL, its proof and the locked testbench are unchanged.

3. Release run route-7
----------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a clean clone of
commit 3a8b29d with an empty build folder, 12:18 to 15:06 (168 minutes): the
flow's stages took 129 minutes (detailed routing 38 minutes on 10 threads,
the two ECO routes 21 and 20 minutes), sign-off (run signoff-7) about 30
minutes and the own checks with their bad inputs about 9 minutes; make
printed no error. Synthesis and placement came out
the same as route-6's (``5_2_place.odb`` equal byte for byte), and the clock
tree stage the same as trial 13. Sign-off ended ``SIGNOFF PASS`` (29 checks
passed, 5 not applicable), the six own checks passed (the new power check
among them), and each own check failed on its bad input.

The clock network by part on route-7's final database, with signoff-7's TT
parasitics and signoff-7's activity (``make clock-power``; the script's
clock group, 7.286 mW, is within 0.01 mW of signoff-7's 7.281 mW):

.. list-table::
   :header-rows: 1

   * - part (mW)
     - route-6 (signoff-6)
     - route-7 (signoff-7)
   * - trunk
     - 0.048
     - 0.048
   * - tree level 2
     - 0.105
     - 0.127
   * - tree level 1
     - 0.626
     - 0.617
   * - tree level 0
     - 3.558
     - 2.150
   * - repeaters
     - 0.179
     - 0.091
   * - macro clock buffers
     - 0.119
     - 0.060
   * - balancing chains
     - 2.618 (812 cells)
     - 0.922 (472 cells)
   * - clock gates, internal and leakage
     - 1.438
     - 1.570
   * - gated leaf nets
     - 1.495
     - 1.495
   * - ungated leaf nets
     - 0.181
     - 0.192
   * - ring clock
     - 0.016
     - 0.014
   * - **clock network**
     - **10.383**
     - **7.286**
   * - register clock pins' internal power (sequential group)
     - 5.335
     - 5.335

Before and after, every figure that the release must hold (route-6 and
signoff-6 against route-7 and signoff-7; clock script figures from the own
check on each final database):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - route-6
     - route-7
   * - clock network power, peak workload, TT, final parasitics
     - at most 7.8 mW
     - 10.38 mW
     - 7.28 mW (-29.8%)
   * - sequential, combinational, macro power
     - not paid back
     - 5.86, 3.82, 15.63 mW
     - 5.86, 3.82, 15.63 mW
   * - total power
     - at most 33.1 mW
     - 35.69 mW
     - 32.59 mW
   * - setup at SS (func, mbist; scan_shift)
     - at least +10 ps
     - +16.7; +542.6 ps
     - +12.5; +549.0 ps
   * - setup at TT (func, mbist, scan_shift)
     - at least 0
     - +180.4, +280.1, +667.0 ps
     - +172.6, +294.4, +673.2 ps
   * - setup at FF (func, mbist, scan_shift)
     - at least 0
     - +243.7, +415.3, +736.7 ps
     - +236.4, +417.4, +743.3 ps
   * - hold at SS, TT, FF (every mode)
     - at least 0, 0, +2 ps
     - +22.0, +12.1, +2.1 ps
     - +13.1, +12.3, +8.3 ps
   * - core clock insertion at SS
     - at most 350 ps, 15 ps of margin
     - 237.7 to 299.4 ps
     - 231.1 to 301.2 ps (48.8 ps under)
   * - register skew, SS and FF
     - at most 80 ps
     - 30.9, 25.6 ps
     - 41.1, 30.8 ps
   * - port registers from the mean, SS and FF
     - within 50 ps
     - 11.0, 9.5 ps
     - 12.7, 9.5 ps (sign-off: 12.4 ps at SS)
   * - worst tree pin slew at SS, TT, FF, every mode
     - at most 60 ps
     - 53.4, 40.6 ps (a register clock pin); 0 pins over
     - 54.1, 49.5, 48.6 ps (``core_clk_tree_1_12/A``); 0 of 16,308 pins over
   * - slew and capacitance limits
     - no violation
     - 0 (worst 312.1 ps)
     - 0 (worst 310.8 ps at FF)
   * - static IR drop (VSS; VDD)
     - 2.4%
     - 1.51% (10.6 mV); 6.14 mV
     - 1.12% (7.82 mV); 4.52 mV
   * - DRC, LVS
     - clean
     - 0 markers in judged rules; 0 opens, 0 shorts
     - 0 markers in judged rules (66,584 in the 18 unjudged stock rules); 0 opens, 0 shorts
   * - outline; utilization placed (routed)
     - unchanged
     - 267 x 178 um; 51.95% (53.5%)
     - 267 x 178 um; 51.95% (53.25%)
   * - SLVT share
     - at most 28%
     - 12.9%
     - 12.6%
   * - 32x32 and 16x16 intervals
     - unchanged
     - 1,885 and 519 cycles
     - 1,885 and 519 cycles
   * - hold buffers (placement, global route, ECO rounds)
     - accounted for
     - 1,809 (277, 1,458, 73, 1)
     - 1,809 (277, 1,414, 111, 7)
   * - scan chains
     - accounted for
     - 16 chains, 14,211 flops
     - 16 chains, 14,211 flops (scan shift passes)
   * - standard cells (final)
     -
     - 99,715
     - 99,394

Hold buffers did not rise: the larger skew at SS (41.1 against 30.9 ps)
falls on paths that had slack, and the repair at global route inserted 44
fewer buffers, the ECO rounds 44 more, for the same total. Setup at SS lost
4.2 ps; the worst path is now in the mapper (``runs/paths_signoff7.rst``:
40.9 ps of the tree's spread against it and a 1,002.6 ps data path, where
signoff-6's worst path had 46.5 ps and 1,013.5 ps; the capture register's
setup time of 35.7 ps, against 23.4 ps, and a reconvergence credit of 13.7
ps, against 22.1 ps, make up the rest). Hold at FF gained
6.2 ps.

Run release-7: ``signoff run signoff/plt_search.toml --release`` on the same
build ended ``SIGNOFF PASS`` with 30 checks passed and none pending. Run
drc-7: ``signoff run signoff/plt_search.toml --only drc --seed 2`` on the
same GDS drew another 98 windows; ``drc`` passed (0 markers in the judged
rules, 67,645 in the 18 unjudged stock rules).
