Release 2.1: power recovery
===========================

Release 2.1 is release 2.0's block with at least 10% less standard-cell power
at the peak workload. Release 2.0 draws 34.86 mW at TT in sign-off run
release-21, of which 17.36 mW are the twelve macros' stated estimates, so the
standard cells draw about 17.5 mW and the goal is at most 33.1 mW. The
function, the interfaces, the register map, the twelve macros, ``MAP_WIDTH`` =
32, the 1.000 ns period, the throughput and the outline, pins, grid and bumps
of release 2.0 stay. This record holds the analysis that gives each change its
reason, the changes with their savings at the clock tree stage, and the runs
of the release. Times are in ps at SS, power in mW at TT over the peak window
of the workload (9,415 ns).

1. Where the power goes
-----------------------

The analysis reads route-21's final database with the parasitics and the
activity of sign-off run release-21 (the later run on the same build, which
emptied signoff-21's folder). ``scripts/clock_power.tcl`` gives the power by
sign-off's groups, the clock network by part, each RTL clock gate's copies and
enable share, and now each register's clock pin internal power, its share of
its leaf net's switching, and the toggles of its D and QN pins.
``scripts/load_share.py`` takes an RTL run of the workload with a dump of the
peak window (``scripts/load_share_tb.sv``) and counts, for every register
group of the area analysis, the cycles in which any of its bits changes. A
group that changes in no cycle of a clocked edge holds its value there, and the
clock pin power of that edge is spent for nothing. ``scripts/power_report.py``
puts the figures together in `power_route21.rst <power_route21.rst>`_, made
with::

    git archive 8e40965 rtl | tar -x -C build/power/rel20_rtl
    make clock-power SIGNOFF_OUT=<route-21>/signoff/release21 POWER_REPORT=build/power/r21f.txt
    make load-share LOAD_SHARE_RTL=build/power/rel20_rtl/rtl POWER_REPORT=build/power/r21f.txt
    make power-report SIGNOFF_OUT=<route-21>/signoff/release21 POWER_ODB=<...>/layout/final.odb \
        POWER_REPORT=build/power/r21f.txt POWER_RECORD=runs/power_route21.rst POWER_RUN=release-21

The clock power script with sign-off's activity reproduces sign-off's groups
(clock 7.822, sequential 6.365 and combinational 3.285 mW against 7.822, 6.365
and 3.312). Of the 14,132 registers, 284 in small groups (the schedule's state,
names that synthesis merged) have no signal of the same name in the RTL dump;
they count with their clock power but with no load.

**Groups.** The standard cells draw 17.50 mW: clock network 7.82, sequential
6.37 and combinational 3.31 mW. Inside the sequential group, 5.84 mW is the
registers' clock pin internal power, paid at every edge that reaches a
register whatever it loads. With the gated leaf nets (1.61 mW) and the
ungated ones (0.20 mW), register clocking is 7.65 mW, 44% of the standard
cells. The rest of the clock network is the gate copies (1.66 mW), the tree
that feeds them (3.0 mW with the trunk and repeaters) and the balancing cells
(1.21 mW).

**Clock gates.** The mapper's gate is open in 43.9% of the window's cycles for
3,829 registers, the traceback's in 34.5% for 2,916 and each lane's in 51.7%
for 1,421. Their registers' clock pins draw 2.16, 1.26, 0.94 and 0.94 mW. The
side records, ranks and register map, open in under 4% of the cycles, draw
little beyond their copies.

**Register groups.** Summed over all groups, 5.29 mW of register clocking
falls on edges at which the group changes nothing. The largest parts:

================================================= ===== ======= ====== =========
group                                             flops enabled loads  held (mW)
================================================= ===== ======= ====== =========
``u_mapper.palette`` (the record copy)            930   0.439   0.0004 0.630
``u_traceback.escape_flag``                       1,024 0.345   0.0139 0.534
``u_traceback.entry``                             480   0.345   0.0240 0.238
mapper distance columns (three groups)            1,023 0.439   0.196  0.428
``u_mapper.tile_distance``, ``tile_cost``, ...    555   0.439   0.07   0.20
``u_traceback.run_queue``                         224   0.345   0.067  0.096
``u_mapper.line_index``                           160   0.439   0.058  0.092
``u_lane_h.word``, ``u_lane_v.word``              256   0.517   0.121  0.163
``mapper_map_h_wdata``, ``mapper_map_v_wdata``    256   0.439   0.102  0.139
lane CU constants (20 groups in each lane)        884   0.517   0.0004 0.45
================================================= ===== ======= ====== =========

The record copy, the CU constants of the lanes and the escape flags load once
or a few times per CU and are clocked in every cycle of their unit. The
escape flag rows and the queue entries each load in under 0.3% of the cycles
(element loads 0.0008 and 0.0021), though the groups as a whole load in 1.4%
and 2.4%. The distance columns load only when a sample is fed, in 19.6% of the
cycles against the mapper's 43.9%.

**Combinational power.** The mapper's logic draws 1.20 mW, each lane's 0.65
and 0.63 mW and the traceback's 0.30 mW. The largest cones load in nearly every
cycle in which they toggle: the lanes' add-compare-select loop (0.41 mW each)
loads in 51.4% of the cycles against its gate's 51.7%, and the distance
columns' logic (0.46 mW) toggles only when a new sample reaches it, since the
broadcast registers hold between samples. The only cones whose output toggles
far more often than their group loads are small: the lanes' end-of-scan
selection (0.033 mW each, 0.052 toggles a cycle for a group that loads once per
CU) and the escape-above logic (0.030 mW). Operand isolation there would save
under 0.07 mW and adds logic on the loop's path, so it was not taken.

**What a gate copy costs.** On route-21's tree at 1.0 GHz, a gate copy's own
internal power and leakage are 1.29 uW and its share of the level 0 buffers
and nets that feed the copies 1.72 uW, 3.02 uW in all, at every edge whether
enabled or not. A register's clock pin draws 1.26 uW at each edge that reaches
it and its share of the leaf net 0.35 uW, 1.62 uW. A copy of n registers that
hold in a share h of all cycles while clocked therefore pays off when
n x 1.62 x h > 3.02 uW: for 16 registers at h above 0.117 of all cycles, or
0.27 of the mapper's open cycles and 0.34 of the traceback's. Registers that
leave a unit's gate take their share of its copies with them (the gates split
into copies of at most 16 registers within 20 um), so a group of several
hundred registers adds only the copies of its last partial groups and the
loss from smaller groups near its edges. Every group in the table above holds
in far more than those shares.

2. Changes, judged at the clock tree stage
------------------------------------------

Each change gives a register group that holds in most of its unit's cycles a
clock gate of its own, enabled by the group's load condition (``doc/spec.rst``,
section Clocks and resets). Each new gate follows the unit gates: its enable is
ORed with the unit's reset, its test enable is ``scan_en``, and it takes
``core_clk`` directly, so that it adds no level to the tree. None of the gated
registers serves the BIST engine or the macro wrappers. The in-block load
conditions stay, so a register loads only what it loaded before even where its
gate is open, and the function does not rest on the gate. The record copies of
the mapper and the lanes rely on the record being stable from start to done;
the RTL stops the simulation with an error if a record input changes while its
unit is active, and none did in the eleven bench runs.

**How each trial is judged.** A trial runs the flow to the clock tree stage
(``make cts``) in a checkout and build folder of its own.
``scripts/gate_activity.py`` then simulates the stage's netlist over the
workload with the locked bench, counts every pin's toggles and time high over
the peak window, and writes an activity file of the form that sign-off's
activity has (``make gate-activity DB=.../6_cts.odb``). The clock power script
reads it with the stage's placement parasitics (``make clock-power
POWER_SPEF=``). On route-21's final netlist the tool finds sign-off's window
and the same 352,612 pins, every clock gate output identical, and power groups
within 0.22% of sign-off's activity (block 17.488 against 17.473 mW); the
3,380 pins that differ are registers without reset on the result path, which
start at the opposite value. Given a netlist with the buffer of
``res_data[0]`` removed, it fails on the bench's result mismatches. Release
2.0's own clock tree database, judged the same way, draws 17.654 mW (clock
8.039, sequential 6.392, combinational 3.223), the reference for every trial.

``scripts/change_savings.py`` splits a trial's saving by change: the drop in
the change's registers' clock pin power and leaf net share, less its new
gates' copies.

**Run pwr-1: twelve gates from the analysis.** The first set gave a gate to
each group of the table above and to the mapper's broadcast samples, with the
distance columns and the tree behind one gate open while a sample is in their
five stages. At the clock tree stage the block drew 15.445 mW against release
2.0's 17.654 (-2.21 mW): sequential 4.182 (-2.21), clock network 8.064
(+0.03), combinational 3.199 (-0.02). By change:

=================================== ===== =========== ========== ====== ======= =========
change                              flops before (mW) after (mW) copies copies  saving
                                                                        (mW)    (mW)
=================================== ===== =========== ========== ====== ======= =========
mapper record copy                  938   0.637       0.001      71     0.047   0.589
mapper broadcast samples            150   0.117       0.127      20     0.030   -0.039
mapper distance columns and tree    1,198 0.906       0.903      142    0.213   -0.210
mapper tile slots                   503   0.346       0.026      53     0.040   0.280
mapper line indices                 160   0.106       0.026      16     0.015   0.064
mapper map writes                   272   0.192       0.053      44     0.044   0.095
lane CU constants (both lanes)      890   0.726       0.002      64     0.043   0.681
lane map word (both lanes)          256   0.213       0.057      20     0.025   0.131
traceback escape flag rows          1,024 0.558       0.002      87     0.058   0.498
traceback queue entries             480   0.256       0.002      65     0.044   0.210
=================================== ===== =========== ========== ====== ======= =========

Two changes saved nothing. Their gates were open in 43.5% and 43.7% of the
cycles, against the mapper's 43.9%: the mapper feeds a sample in nearly every
cycle of a mapping, and the analysis's 19.6% counted cycles in which the
sample's value changed, which screen content repeats. For a pipeline that
takes a new operand every cycle, a change of value is not a load. Both gates
were taken out again.

The clock tree was also slower: ``core_clk`` arrived at 297.8 to 346.0 ps at
SS against 254.5 to 301.3 ps in release 2.0's clock tree stage, and the ring
clock 44 ps later as well. The latest branch ran from the tap through five
repeaters to the tree's top-level buffer west of the sample memories, four of
them within 5 um at a macro's edge: the repeater placement stepped back from
a macro that lay on the straight way and stopped at its edge, and each of the
repeaters that followed did the same (76 ps more than release 2.0's three).
Balancing then delayed every other branch to it, 755 balancing cells against
535 (1.78 mW against 1.23). Setup was +8.1 ps, from the broadcast registers on
the late branch to the mapper's escape levels.

**Run pwr-2: repeaters past the macro.** ``split_long_net`` in
``flow/clock_trunk.tcl`` now places a repeater past the macro, at the first
point beyond it on the way, where stepping back would leave it within half a
step of its driver. On the same placement, ``core_clk`` arrives at 260.2 to
300.9 ps at SS, and the core tree has 15 repeaters against 20.
The balancing cells fall to 618 (1.43 mW), and the block draws 15.187 mW at
the clock tree stage (-2.47 mW against release 2.0). Setup stays +8.1 ps on
the same path, whose launching broadcast registers still hang on the
broadcast gate's copies.

**Run pwr-3: the release's set.** Without the broadcast and column gates, the
ten gates of the remaining changes and the repeater placement of pwr-2 give,
at the clock tree stage from a new synthesis and placement (commit fca04ba):

================================ ===== =========== ========== ====== ======= =========
change                           flops before (mW) after (mW) copies copies  saving
                                                                     (mW)    (mW)
================================ ===== =========== ========== ====== ======= =========
mapper record copy               938   0.637       0.001      69     0.047   0.589
mapper tile slots                503   0.346       0.026      56     0.046   0.274
mapper line indices              160   0.106       0.026      16     0.015   0.065
mapper map writes                272   0.192       0.053      36     0.040   0.100
lane CU constants (both lanes)   890   0.726       0.002      64     0.042   0.682
lane map word (both lanes)       256   0.213       0.058      19     0.025   0.131
traceback escape flag rows       1,024 0.558       0.002      68     0.044   0.512
traceback queue entries          480   0.256       0.002      49     0.034   0.220
all ten changes                                               377            2.571
================================ ===== =========== ========== ====== ======= =========

=================== =============== ======= ======== =========
figure at the clock release 2.0     pwr-1   pwr-2    pwr-3
tree stage          (route-21)
=================== =============== ======= ======== =========
block, standard     17.654          15.445  15.187   14.676
cells (mW)
clock network       8.039           8.064   7.809    7.260
sequential          6.392           4.182   4.183    4.185
combinational       3.223           3.199   3.195    3.230
RTL gates / copies  132 / 1,280     206 /   206 /    204 /
                                    1,433   1,433    1,280
balancing cells     535             755     618      636
core_clk at SS (ps) 254.5 to 301.3  297.8   260.2 to 263.8 to
                                    to      300.9    305.7
                                    346.0
setup at SS (ps)    +24.0           +8.1    +8.1     +25.1
=================== =============== ======= ======== =========

Run pwr-3 takes 2.98 mW (16.9%) off release 2.0's standard cells at the clock
tree stage. The gates' copies number 1,280, as in release 2.0: the unit gates
lost the copies that their registers took with them (the mapper's from 270 to
147, the traceback's from 269 to 154, each lane's from about 147 to 81 and
91), and the gate cells draw 0.26 mW less, since a copy whose enable stays low
does not switch its output. The tree keeps its three levels, the trunk and
its repeaters, with 101 more balancing cells than release 2.0 (0.25 mW).

**Enables.** At placement, with ideal clocks, the new enables' worst setup
slack at SS is +165.3 ps (a traceback entry gate), above the 10 ps asked plus
the 90 ps that signoff-21's gating paths lost to the gate's setup, its enable
tree and its earlier clock. The clock tree stage took up to 299 ps more off a
new enable (the mapper's horizontal write gate, from +315.5 to +16.1 ps, with
20 copies behind a buffered enable tree), so the placed figure did not bound
the loss. The acceptance is at the clock tree stage (``make gate-enables
ENABLE_PROPAGATED=1``): every enable of pwr-3 has +16.1 ps or more, the stage's
setup is +25.1 ps with no failing endpoint (the stage's setup repair in
``flow/cts.tcl`` sized 531 cells and added 184 buffers), and hold at FF before
its repair at global route is -21.8 ps (release 2.0: -20.9 ps).

The RTL was frozen for release 2.1 at commit fca04ba with these ten changes.
Sign-off's ``lock``, ``design``, ``bench`` (15 of 15), ``coverage`` and
``mutants`` pass on it with the locked bench alone (``make ci`` in a clean
clone of fca04ba with an empty HOME, exit 0): ``mutants`` caught 28 of 30 and
18 of 20 and left the four survivors of release 2.0, none in the new lines. The eleven bench runs give the same intervals (1,883,
1,883 and 518 cycles). Each record stop was seen to fire on a copy of the RTL
in which the unit's record follows another stage's half (``make
record-stable-bad``, with ``tests/cases/record_change_mapper.patch`` and
``record_change_lane.patch``): the mapper's at 17,895 ns and the lane's at
18,101 ns of the workload run.

3. The same outline
-------------------

Release 2.1 keeps release 2.0's floorplan: ``flow/floorplan.json``, the
macro, pin, grid, strap and tap scripts, ``scripts/power_sources.py`` and the
constraints are unchanged against 8e40965 (``git diff 8e40965 fca04ba --
flow/ scripts/power_sources.py constraints/`` lists only
``flow/clock_trunk.tcl``, ``flow/checks.mk`` and ``flow/docs.mk``). Sign-off
does not compare the M8 and M9 grid, so this is the record that the grid is
release 2.0's. Sign-off's ``[frozen]`` check starts from release 2.0's die
area, rows, macros and pins, written by ``scripts/frozen_start.py`` from
route-21's final DEF (``signoff/release_2_0_outline.def``: 2,077 rows, 12
macros, 322 pins), and keeps ``pins``, ``pin_order``, ``outline``, ``ports``
and ``placement``, so that no macro may move.

The placement of the frozen RTL (route-22, and pwr-3 before it, which it
equals byte for byte up to the clock tree stage) holds 11,605.7 um2 of
standard cells before the spares; the spare stage adds 65 clusters of 910
cells, 114.7 um2, 0.99% of the other standard cells (release 2.0: 59 clusters,
826 cells, 0.89%). The scan chains are 16, balanced as before: 15 core clock
chains of 929 or 930 flops and the ring clock's chain of 53, 13,999 flops,
four more than release 2.0's 13,995 (the lanes' two ``settling`` flops each).

4. Run route-22: the first build of release 2.1
-----------------------------------------------

Run route-22 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a
clean clone of fca04ba with an empty build folder, from 02:54 on 2026-12-28.
Its synthesized netlist and its clock tree database are byte-identical to
pwr-3's. The stages took: synthesis 162 s, global placement 620 s, placement
125 s, spares 10 s, clock trees 404 s, global route 810 s (no overflow, 1,173
hold buffers), detailed route 2,624 s, ECO round 1 181 + 1,476 s, round 2 187
+ 1,361 s, final 150 s, GDS and the three timing models 4 minutes.

The detailed route ended with one violation in its last pass, an M1 spacing
marker of 0.017 um at (58.74, 138.30) um between the nets ``_022228_`` and
``_029295_``, the outputs of ``_156168_`` (NAND5xp2) and ``_090975_``
(MAJIxp5), two cells that abut at x = 58.752 um. Both ECO rounds routed the
two nets again, and each route kept the marker through all 64 passes: the
router can move wires but not the pin shapes that meet at the cells' common
edge. The ECO rounds were otherwise as in release 2.0: round 1 found setup
+8.0 ps and hold +1.9 ps against the margins of 10 and 2 ps and repaired 14
endpoints; round 2 found +24.7 and +8.7 ps and six slew or capacitance
violations.

Sign-off run signoff-22 on the final database ended ``SIGNOFF FAIL`` on that
marker alone (``routing``: ``rules/Metal_Spacing/M1``, 1 at 58.743 138.393
um). Its other 29 checks passed, the six goals among them (``power_mw`` 31.92
mW against at most 33.1), ``frozen`` against release 2.0's outline (pins,
pin order, outline, ports and placement, 0 macros moved), ``drc`` (0 markers
in the judged rules), ``lvs``, ``slack``, ``clocks``, ``electrical``,
``power``, ``ir``, ``gatesim``, ``faults`` and ``mutants``. The make target
then started the sign-off ECO; it was stopped, since its ECO script was the
one that had left the marker twice. The own checks were run on the final
database by hand (section 6).

**Fix.** The timing ECO (``flow/eco.tcl``, every round) now reads each M1
spacing marker of the router's report with its two nets, and where the
marker lies at the common edge of two cells on those nets it moves one of
them two sites away from it, into free sites, before the violating nets and
the moved cell's nets are routed again (commit 56dc82d). On route-22's
``8_eco.odb`` the second round so moves ``_156168_`` 0.108 um to the east and
routes 25 nets again instead of 20; that database was not routed again, since
the clean build below routes the same database.

**Run route-23.** ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from
a clean clone of 56dc82d with an empty build folder, started at 05:09. Its
detailed route is route-22's (``7_2_route.def`` byte-identical), with the
same marker. ECO round 1 moved ``_156168_`` 0.108 um east and routed 184 nets
again, and the route ended with no violation (1,100 s against route-22's
1,476 s). Round 2 found no violating net, setup +24.7 ps and hold +8.7 ps,
and repaired six slew or capacitance violations. The run was stopped in
round 2's route and never reached sign-off.

**Run route-24.** ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from
a clean clone of 56dc82d with an empty build folder (build folder linked to
an empty folder under ``/var/cache``), 18:47 to 22:01 on 2026-12-28, exit
status 0. It is release 2.1's build. The stages took: synthesis 180 s,
global placement 795 s, placement 167 s, clock trees 544 s, global route 998
s, detailed route 3,081 s, ECO round 1 217 + 1,302 s, round 2 199 + 1,196 s,
final 169 s, GDS and the three timing models 4 minutes. A make ci and bench
runs shared the machine up to the clock tree stage. The global and detailed
routes took 23% and 17% longer than route-22's, which was not looked into.
The detailed route again ended on the one marker (1 violation in the last
pass). ECO round 1 read setup +8.0 ps and hold +1.9 ps against the
margins, moved ``_156168_`` 0.108 um from the marker, added 70 cells and
routed 184 nets again with 0 violations (1,210, 80, 52, 4, 4, 0 by pass).
Round 2 read +24.7 and +8.7 ps, added 6 cells for slew and capacitance and
routed 18 nets again with 0 violations.

Sign-off run signoff-24 on the final database ended ``SIGNOFF PASS`` (30
passed; not applicable: ``antenna``, ``rebuilt``, ``levels``, ``record``),
with ``routing`` at 0 violations, 0 opens and 0 shorts in 97,156 signal
nets, ``frozen`` against release 2.0's outline passing on pins, pin order,
outline, ports and placement (0 changes), and the six goals, ``power_mw``
31.92 mW against at most 33.1 among them. ``check-margins`` passed (setup at
SS +26.8 ps, hold at FF +10.0 ps), so make signoff took no sign-off ECO. The
own checks and their bad inputs then passed (section 6).
``runs/signoff.csv`` is signoff-24's record.

The release run release-24 (``signoff run signoff/plt_search.toml --release
-j 8 --out build/signoff/release24`` on the same build) ended ``SIGNOFF
PASS`` (31 passed, ``record`` 20 of 20 within tolerance of signoff-24), and
``signoff lock`` passed. ``make docs`` wrote the IR drop report, the
integration figures and the timing model comparison from signoff-24 and
route-24 (the models within 0.6 ps of the block at SS and 0.4 ps at FF).
The worst setup and hold paths of signoff-24 are in `paths_signoff24.rst
<paths_signoff24.rst>`_.

5. Before and after
-------------------

Release 2.0 is route-21 with signoff-21 and its own checks; release 2.1 is
route-24 with signoff-24 and its own checks. Route-22's figures are the same
within 0.3 ps except for its one router marker. Power by part, by gate and by
unit is in `power_route21.rst <power_route21.rst>`_ and `power_route24.rst
<power_route24.rst>`_ (each with its own sign-off run's activity), and for
route-22 in `power_route22.rst <power_route22.rst>`_.

=========================================== ================================ ================================
figure                                      release 2.0 (route-21)           release 2.1 (route-24, 56dc82d)
=========================================== ================================ ================================
power at the peak workload, TT              34.86 mW                         31.92 mW (goal at most 33.1)
standard cells (block less macros)          17.50 mW                         14.56 mW (-2.94, -16.8%)
clock network                               7.82                             7.06
sequential                                  6.37                             4.17
combinational                               3.31                             3.34
macros (stated estimates)                   17.36                            17.36
leakage (inside the groups)                 0.22                             0.21
register clock pins (clock power script)    5.84                             3.62
gate copies; gated leaf nets                1.66; 1.61                       1.39; 0.99
tree level 0; balancing                     2.21; 1.21                       2.15; 1.45
register clocking on holding edges          5.29                             2.58
combinational: mapper, lanes, traceback     1.20, 0.65 + 0.63, 0.30          1.28, 0.68 + 0.63, 0.27
setup at SS, func / mbist / scan_shift      +26.9 / +26.9 / +785.1 ps        +26.8 / +26.8 / +643.4 ps
setup at TT                                 +153.1 / +203.2 / +852.1         +140.7 / +207.4 / +747.7
setup at FF                                 +203.5 / +261.7 / +885.8         +189.1 / +263.2 / +804.7
hold at SS / TT / FF, every mode            +12.6 / +12.9 / +9.1 ps          +11.5 / +14.7 / +10.0 ps
core_clk insertion at SS (own script)       224.8 to 317.7 ps                233.7 to 318.5 ps (31.5 under 350)
register skew, sign-off; own script         56.0; 61.1 ps                    47.5; 53.2 ps
port registers from the mean at SS          17.1 ps (sign-off)               23.0 ps (sign-off), 25.3 (own)
worst tree-pin slew, core SS / TT / FF      53.3 / 42.2 / 40.8 ps            58.5 / 47.2 / 42.6 ps
worst tree-pin slew, ring SS / TT / FF      31.2 / 23.3 / 19.5 ps            33.2 / 24.2 / 20.8 ps
tree pins over 60 ps                        0 of 16,027 and 0 of 85          0 of 16,133 and 0 of 89
RTL gates; gate cells; balancing cells      132; 1,152 + 132; 535            204; 1,080 + 204; 636
standard-cell area                          12,370.1 um2                     12,375.0 um2 (goal at most 13,187)
utilization, placed with spares; sign-off   52.09%; 53.55%                   52.05%; 53.56%
SLVT share of standard cells                16.4%                            16.2%
cells after synthesis; at sign-off          88,840; 96,632                   88,487; 96,686
hold buffers (placement, global route, ECO) 1,267 (233, 1,004, 30)           1,391 (165, 1,173, 53)
scan chains                                 16 of 13,995 flops               16 of 13,999 flops
spares                                      59 clusters, 826 cells, 0.89%    65 clusters, 910 cells, 0.99%
static IR drop VSS / VDD; at 1.25 times     8.86 / 5.41; 11.07 / 6.76 mV     8.75 / 5.98; 10.94 / 7.48 mV
DRC; LVS                                    0 markers; 0 opens, 0 shorts     0 markers; 0 opens, 0 shorts
router violations (``routing``)             0                                0, ``SIGNOFF PASS``
intervals: workload / all escape / 16x16    1,883 / 1,883 / 518 cycles       1,883 / 1,883 / 518 cycles
=========================================== ================================ ================================

The new gates' enable shares on signoff-22's activity (signoff-24's are the
same to the figures shown) follow the analysis:
the record copy 0.04% of the cycles, the lanes' constants 0.13% (three
cycles a CU), each escape flag row 0.05% to 0.19%, each queue entry 0.21% to
0.22%, each tile slot 2.7%, the line indices and both map writes 10.9%, the
lanes' map words 12.8%. The mapper's, traceback's and lanes' own gates keep
their shares (43.9%, 34.5%, 51.7%). A stuck-at-one enable of any new gate
would clock its registers at its unit's share; sign-off's ``mutants`` would
prove it harmless, since the registers keep their load conditions, and the
shares above are the check that no enable is stuck.

Power by gate family on signoff-22's activity: the ten new gates' copies
draw 0.32 mW with their gated leaf nets, the unit gates of the mapper, the
traceback and the lanes 1.52 mW against 2.73 mW in release 2.0.

6. Own checks
-------------

On route-24, make signoff ran the own checks and their bad inputs on the
final database and netlist: scan shift through 16 chains of 13,999 flops,
four-state reset of the RTL and the netlist, the clock script in 9 sessions
within the limits (core_clk at SS 233.7 to 318.5 ps, skew 53.2 ps), SLVT
16.2%, utilization 52.05% placed, the power targets (clock 7.056 mW, total
31.919 mW) and the release margins passed, and each failed on its bad input
(0 of 7 bad inputs passed).

On route-22 the own checks were run by hand on route-22's final database and netlist
after the stopped sign-off ECO (``make own-checks`` and ``make
own-checks-bad`` with ``DB=build/flow/9_final.odb``): scan shift through 16
chains of 13,999 flops, four-state reset of the RTL and the netlist, the
clock script in every mode at SS, TT and FF (9 sessions within the limits),
SLVT 16.2%, the power targets (clock 7.056 mW against 8.67, total 31.919 mW
against 37.7) and the release margins passed. Utilization is judged on the
placed database: 52.05% of the core against 52.0% within 2.0. Each own check
failed on its bad input.

7. Open
-------

- The marker's cause is the placement of two cells whose output pins meet at
  their common edge; the detailed placement does not keep such pairs apart,
  and the ECO move answers it only after routing.
- The analysis's load shares count changes of value, so they overstate the
  saving of a gate on a pipeline that takes a new operand in every cycle
  (pwr-1's broadcast and column gates); each gate's saving was judged at the
  clock tree stage before it was kept.
- DRT-1231 did not occur in route-22. The worst core clock tree-pin slew at SS
  rose to 58.5 ps (limit 60) at a palette record flop; the sign-off limits
  pass.
- As before: the macros' typical-only Liberty, estimated macro power and
  empty macro GDS; about 97,000 standard cells against the 50,000-cell
  estimate; DRC judged on one draw of windows.
