Release 1.2: spare cells and a metal-only change
================================================

Release 1.2 adds spare cells to release 1.1's layout and proves the procedure
for a metal-only change with one functional change, STATUS bit 4 (bin-cost
table mixed), which ships. The base is release 1.1's RTL with the spares,
built through the whole flow and signed off; the release is the base's final
database with the change made on spares and the touched nets routed again.
Both are built by one ``make signoff``: route-8 built them first, and route-9
ran the whole ``make signoff`` again from a clean checkout of the release
commit, 3cabae5, and rebuilt both byte for byte (section Run route-9).

The functional change
---------------------

A CU whose context costs are read while a ring write stores a table word
prices with a mix of old and new words, and software could not see it. STATUS
bit 4 is now set by a BINCOST_DATA write that stores a word from the load's
first table read to its last, and cleared by a core reset or by a write to
STATUS with bit 4 set (interface specification, sections Registers and Shared
resources). ``plt_side`` gains one output, ``cost_loading`` (``cost_busy`` and
a step up to 10), and ``plt_regs`` the register ``table_mixed``. The RTL diff
against release 1.1 is ``eco/status_mixed.diff``.

The bench gains the run ``status_mixed`` and changes nothing in the other ten
(diff against release 1.1's bench: ``runs/release_1_2_testbench.diff``, made
by ``git diff 6d3df63 -- tb/ design.json``). It sweeps a BINCOST_DATA write
over 28 delays against a CU's cost load: the delays that set the bit must form
one unbroken window of 8 to 12 cycles (it finds 10) with clear delays on each
side, reads at the same delays must leave it clear, a write of 0xFFFFFFEF or 0
must leave it set, a write with bit 4 set must clear it, and a core reset must
clear it while a ring reset does not. On release 1.1's RTL it fails
(``make check-change-test-bad``, part of ``make signoff``)::

    BENCH FAIL status_mixed: no BINCOST_DATA write across a CU's cost load set
    STATUS bit 4 at 34249.3 ns

That failure is the change's reason after RTL freeze. Coverage on the new RTL
is 99.9% of lines (1,807 of 1,809) and of branches (817 of 818); every new line
is reached. The mutant check on the new RTL (run mut-9, 11 bench runs) caught
46 and left the same four survivors as before (``runs/mutants.rst``).

The bench's window bounds allow a cycle of crossing jitter at each end, so a
flag that also took the cycle after the last read would pass it. A write to a
table word that the load does not read also sets the bit, as the interface
states.

Spare plan
----------

``flow/spares.tcl`` (stage 5_3, after placement) finds its places by query on
the placed database. A cluster holds 13 cells and a tie cell, 1.76 um2:

============= ===== ============================================================
cell          count reason
============= ===== ============================================================
``SDFHx1``    2     the design's only register type (14,211 of them); state
                    that a change adds needs flops
``NAND2x1``   2     fourth most used logic cell (5,802); decode and enables
``NOR2x1``    2     decode and enables (3,164), the dual of NAND2
``INVx1``     2     third most used (7,978); the flops have only an inverted
                    output
``AO21x1``    1     second most used (8,176); set and hold terms of next state
``OA21x2``    1     clear and hold terms (3,783)
``AND2x2``    1     fifth most used (6,803)
``XNOR2x2``   1     most used logic cell (9,124); compares and counters
``BUFx4f``    1     to drive a long patch net or mend a slew
``TIELOx1``   1     holds every input of the cluster low
============= ===== ============================================================

All are LVT, like most of the design. Outputs are open. The spare flops are on
no scan chain; their clock, data, scan input and scan enable pins are on the
cluster's tie net, so their clock never toggles. Every spare and tie net is
marked do-not-touch, so the repair stages neither remove nor resize them, and
FIRM, so the legalizer does not move them. The supplies are connected before
the mark, because the global connection skips such cells.

The clusters stand on a 30 um grid over the core, at half that pitch in the
regions of the units where changes are most likely: the register ring and its
ring node, the schedule, and the control registers of the side and traceback
units (their registers in groups of at most 8 bits, so state, flags, steps and
counts and not the wide records), each region the middle 90% of those
registers with a 10 um margin. Grid points on a macro or its halo, and in the
most crowded tenth of the 10 um tiles by RUDY (wire demand estimated from each
net's bounding box) on the placement, are left out. That placement is route-7's
(``5_2_place.odb`` is byte-identical), so the crowded tiles are those of
route-7's layout. The stage legalizes the spares next to their points with
every other cell locked, so no other cell moves.

::

    spares: u_regs, 25 control registers, region 93.4 135.0 to 123.7 170.9 um
    spares: u_ring_node, 22 control registers, region 100.6 125.0 to 127.2 156.9 um
    spares: u_schedule, 41 control registers, region 97.0 100.7 to 205.0 146.1 um
    spares: u_side, 59 control registers, region 63.8 114.7 to 170.7 154.4 um
    spares: u_traceback, 276 control registers, region 108.4 60.5 to 199.3 141.2 um
    spares: RUDY over 369 tiles of 10 um, median 13.99, crowded above 21.41 (percentile 90), highest 31.46
    spares: 68 clusters, 17 grid points on macros and 8 in crowded tiles left out
    spares: legalized, furthest cell 1.8 um from its grid point
    spares: 68 clusters, 952 cells, 120.0 um2, 0.88% of the other 13693.5 um2 of standard cells

That is 37 clusters on the base grid and 31 in the dense regions: 136 spare
flops and 816 logic cells, 0.88% of the standard-cell area.

.. image:: ../doc/img/spares.png
   :alt: Spare clusters: base grid blue, dense regions red and outlined in
         green, crowded tiles orange, macros grey, clusters used by the change
         black

Patch
-----

``scripts/eco_patch.py`` reads the base's synthesized netlist and the changed
RTL's, both flat and with the flops under their RTL names. A register is
changed if only the changed netlist has it, or if its cone reads such a
register: ``u_regs.table_mixed`` and ``reply_data[4]``. A change that alters a
register's function without a new register would escape this rule, and
``equiv`` would then fail. Each cone is taken from the changed netlist back
from the register's D pin to flop outputs, macro outputs and ports (35 cells
for ``u_regs.table_mixed``, 32 for ``reply_data[4]``, 55 together over 25
anchors), and Yosys and ABC map the cones again onto a Liberty file that holds
only the spare logic cells: 38 cells (10 ``AND2x2``, 10 ``INVx1``, 5 ``AO21x1``,
5 ``NOR2x1``, 4 ``NAND2x1``, 4 ``OA21x2``). The anchors are 24 flop outputs
(``QN``) and the bin-cost RAM's ``rd_out[4]``.

``flow/metal_eco.tcl`` finds each anchor's net in the base's final database
through its instance and pin, puts the added register on the free spare flop
nearest the anchors' centre (``spare_019_sdfhx1_0``) and renames it
``u_regs.table_mixed``, and clocks it from the clock net of the nearest
register behind the same clock gate (``u_regs.gated_clk``, the net of
``u_regs.cu_count[1]``, 1.5 um away), so that it sits at that register's place
in the tree. Its scan input and scan enable stay on the tie net, so it is off
the chains (``eco/unscanned_registers.txt``). Each patch cell goes on the free
spare of its master nearest the mean of its inputs, in order from the anchors.
The D pin of ``reply_data[4]`` moves to the patch's output; its old cone stays
in place and now drives nothing that the new function reads. No cell is added,
removed, resized or moved. The touched nets, 75 of them (anchor nets, the
spares' tie nets, the new nets, the clock net and the old D net), lose their
wires and are routed again.

Runs
----

Run route-8 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a
clean clone of commit 5eba670 with an empty build folder, started at 16:31.
``scripts/base_sources.py`` wrote the base's sources into ``build/base/src/``:
it copies the current RTL, takes ``eco/status_mixed.diff`` out of it with
``patch -R``, and checks each of the 24 files against
``eco/base_sources.sha256``, the hashes of release 1.1's RTL (commit
6d3df63); it also writes the base's ``design.json`` (the ten bench runs of
release 1.1) and its sign-off configuration, the release's without
``[frozen]``, with the faults planted in the base's copy of the RTL. The
base's synthesized netlist and its placement before the spares
(``5_1_global_place.odb``, ``5_2_place.odb``) are byte-identical to route-7's,
so the base is release 1.1 with the spares.

The base's two timing ECO routes each stopped on DRT-1231 at a scan flop's SE
pin that the ECO had not touched (``u_select.g_rank[12].bucket[4]/SE`` and
``u_select.g_rank[4].count[3]/SE``, with no spare near either), and each
routed every signal net again from its guides (37 minutes each). The base's
stages ended at 19:27, and its sign-off run signoff-8-base ended with 27
checks passing, 6 not applicable and ``faults`` failing: 16 of its 24 copies
of the project could not be built because the disk filled (``No space left on
device`` and broken Verilator objects), since the build folder now holds the
base and earlier builds took the space. With old builds removed, ``faults``
alone was run again on the same build and passed 24 of 24 (run
signoff-8-base-faults). The base's own checks passed, 0 of 6 failing.

The make then stopped before the release: the rule that made the release's
stage 8 wait for the base named a pattern target that make could not match
with a folder in it (``No rule to make target 'base-build/base/9_final.odb'``),
and a second try found the ECO route's targets defined only for the base.
Commits 9f35c04 and bc976a3 mend both, and bc976a3 also answers a DRT-1231
in the change's route by routing only the named pins' nets again before it
falls back to routing every net. The release's stages, its sign-off run
signoff-8 and its own checks then ran in the same build folder from a
checkout of bc976a3, with every base stage up to date (its input records
unchanged, no base stage ran again). The release part is the recipe of
``make signoff`` after the base's own checks, run step by step.

The change's run
----------------

The patch and its placement on the spares are those of the Patch section
(``build/flow/reports/8_metal_eco_spares.txt``). On the global routes, before
detailed routing, ``reply_data[4]`` had +537.0 ps of setup at SS and +67.9 ps
of hold at FF, and ``u_regs.table_mixed`` +624.5 ps and +77.7 ps. (The stage
prints these figures 10^12 times too large, since OpenSTA already gives them
in ps; only the log line is wrong.) The change's route took 1,250 s on 10
threads, incremental, without DRT-1231, and ended with 0 violations.

Comparing the two final DEFs, 39 nets are new (``eco_net0`` to ``eco_net37``
and ``u_regs.table_mixed_qn``), none is gone, and 40 existing nets carry new
wires: the 24 anchor nets and the RAM's ``bincost_rdata[4]``, the ten used
clusters' tie nets, the clock net ``u_regs.gated_clk``, the old D net of
``reply_data[4]`` (``_015683_``), and four nets next to the new wires that the
router moved (``ring_clk``, ``clknet_0_ring_clk``, ``net8750``, ``net8751``).
Their wires lie on M1 to M7 and the vias between; M8 and M9, which carry only
the grid, are unchanged. Sign-off's ``frozen`` against the base's final
database passed all five kept items::

    base_layers  0 changes
    pins         0 changes
    pin_order    0 changes
    outline      0 changes
    ports        0 changes
    figures: cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 79

The one cell added and the one removed are the same spare flop under its new
name, ``u_regs.table_mixed`` for ``spare_019_sdfhx1_0``, of the same master in
the same place, so ``base_layers`` finds no change and no ``except`` entry is
needed. ``equiv`` (14,219 registers against the changed RTL's netlist) and
``rtl`` (14,524 register next states, 78 outputs, 1,430 macro inputs) pass.

Sign-off run signoff-8 on the release ended ``SIGNOFF PASS``, 29 checks
passing and 5 not applicable (lock, since the clone has no lock folder beside
it, antenna, rebuilt, levels and record, which was written). Of the own
checks' bad inputs, five failed their checks as they should, and
``check-slvt-bad`` could not build its bad input: ``scripts/swap_to_slvt.tcl``
stopped on the first spare, since the database keeps do-not-touch cells from
a master swap. Commit 3cfed38 frees the cells in that copy first, and
``check-slvt-bad`` then failed the SLVT check as it should on route-8's
release database. ``check-change-test-bad`` passed: the run ``status_mixed``
fails on the base's RTL with the line quoted above. The run
``status_mixed`` passes on the RTL, the synthesized and the final netlists
from three random starts and from all ones, like the other ten. The own
checks passed, 0 of 6 failing; scan shift passes through the 16 chains, with
135 spare flops and the listed register ``u_regs.table_mixed`` off the
chains.

The release bars, ``signoff run signoff/plt_search.toml --release`` on the
same build (run release-8), ended ``SIGNOFF PASS`` with 30 checks passing,
``record`` among them against the figures that signoff-8 wrote.

Run route-9: one make signoff from the release commit
------------------------------------------------------

Run route-9 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a
clean clone of the release commit 3cabae5, with an empty build folder, started
at 22:10 and ended at 03:20 with exit status 0 (5 hours 10 minutes). It ran in
one piece: the base's sources, the base's flow, the base's sign-off (run
signoff-9-base), the base's own checks, the change's stages and hand-off
views, the release's sign-off (run signoff-9), the release's own checks, their
bad inputs and ``check-change-test-bad``.

- The base's stages took from 22:10 to 01:23. Both timing ECO routes stopped
  on DRT-1231 at the same two SE pins as in route-8 (after 529 s and 492 s)
  and routed every signal net again (2,810 s and 2,680 s).
- signoff-9-base ended ``SIGNOFF PASS``, 28 checks passing (``faults`` 24 of
  24 among them) and 6 not applicable (lock, frozen, antenna, rebuilt, levels,
  record). 114 of its 115 figures equal signoff-8-base's; the other is the
  bench's simulation time (5.35 s against 4.70 s). The base's own checks: 0 of
  6 failed.
- The change's stages: patch 16 s, metal ECO 68 s, the change's route 1,458 s
  with no DRT-1231.
- signoff-9 ended ``SIGNOFF PASS``, 29 checks passing and 5 not applicable
  (lock, since the clone has no lock folder beside it, antenna, rebuilt,
  levels and record, which was written). 119 of its 120 figures equal
  signoff-8's; the other is the bench's simulation time. The release's own
  checks: 0 of 6 failed. Each of the six bad inputs failed its check
  (``own-checks-bad``, ``check-slvt-bad`` included), and
  ``check-change-test-bad`` passed: ``status_mixed`` fails on the base's RTL
  with ``BENCH FAIL status_mixed``.

Every database, netlist and DEF that route-9 wrote in ``build/base/`` and
``build/flow/`` is byte-identical to route-8's: 14 ``.odb`` files,
``1_synth.v``, ``9_final.v``, ``9_final_pg.v``, ``7_2_route.def`` and
``9_final.def`` of the base, and the release's ``8_1_metal_eco.odb``,
``8_4_eco.odb``, ``9_final.odb``, ``1_synth.v``, ``9_final.v``,
``9_final_pg.v`` and ``9_final.def``. The SPEF files differ only in their
``*DATE`` line. The GDS files differ in 1,696 bytes each, and ``strmcmp`` (KLayout)
finds no difference in layout between route-8's and route-9's base or release
GDS, and finds the change's instances and vias when it compares route-9's base
with route-9's release. So the base that route-9 built from its own sources is
the base that signoff-8-base and signoff-9-base signed off, and the release is
the one that signoff-8 and signoff-9 signed off. The release bars on route-9's build (run release-9,
``signoff run signoff/plt_search.toml --release``, 03:07 to 03:44) ended
``SIGNOFF PASS`` with 30 checks passing, ``record`` among them.

Before and after
----------------

Release 1.1 is route-7 and signoff-7; the base is route-8's base and
signoff-8-base; release 1.2 is route-8's release and signoff-8. Clock figures
are the project's clock script (``check-clocks``), the rest sign-off's.

=============================================== ================= ================= =================
figure                                          release 1.1       base              release 1.2
=============================================== ================= ================= =================
setup at SS, func and mbist (ps)                +12.5             +16.5             +16.5
setup at SS, scan_shift (ps)                    +549.0            +549.5            +484.0
setup at TT, func / mbist / scan_shift (ps)     +172.6 / +294.4   +179.4 / +301.8   +178.9 / +301.8
                                                / +673.2          / +673.3          / +631.6
setup at FF, func / mbist / scan_shift (ps)     +236.4 / +417.4   +248.8 / +416.1   +248.7 / +416.1
                                                / +743.3          / +743.1          / +712.1
hold at SS / TT / FF, every mode (ps)           +13.1 / +12.3     +15.8 / +13.8     +15.6 / +13.7
                                                / +8.3            / +7.6            / +7.5
core_clk insertion at SS (ps)                   231.1 to 301.2    231.0 to 306.5    231.0 to 306.5
register skew SS / TT / FF (ps)                 41.1 / - / 30.8   46.6 / 36.2       46.6 / 36.2
                                                                  / 31.8            / 31.8
port registers from the mean, func SS (ps)      12.4              11.6              11.4
worst tree pin slew SS / TT / FF (ps)           54.1 / 49.5       54.8 / 46.7       54.8 / 46.7
                                                / 48.6            / 45.9            / 45.9
tree pins over 60 ps, every mode and corner     0 of 16,308       0 of 16,294       0 of 16,295
slew or capacitance violations                  0 (310.8 ps)      0 (310.8 ps)      0 (310.8 ps)
static IR drop VSS / VDD (mV)                   7.82 / 4.52       7.82 / 4.52       7.82 / 4.52
DRC markers, judged rules                       0                 0                 0
LVS opens / shorts                              0 / 0             0 / 0             0 / 0
placed cells                                    99,394            100,338           100,338
utilization placed / routed (%)                 51.95 / 53.25     52.21 / 53.51     52.21 / 53.51
SLVT share of cells (%)                         12.6              12.5              12.5
hold buffers                                    1,809             1,814             1,814
scan chains / flops on them                     16 / 14,211       16 / 14,211       16 / 14,211
32x32 / 16x16 interval (cycles)                 1,885 / 519       1,885 / 519       1,885 / 519
clock network power (mW)                        7.28              7.26              7.26
sequential / combinational power (mW)           5.86 / 3.82       5.86 / 3.82       5.86 / 3.82
macros, stated estimates (mW)                   15.63             15.63             15.63
block power (mW)                                32.59             32.58             32.58
=============================================== ================= ================= =================

The base's utilization is 0.26 points higher than release 1.1's, all of it
the spares (120.0 um2). Its hold buffers are 277 at placement, 1,410 at
global route and 104 and 23 in the two timing ECO rounds (1,814; release 1.1
had 277, 1,414, 111 and 7): the spares moved the hold repair's choices
slightly, and the two ECO routes that started again from the guides (Runs)
moved parasitics. The release adds no hold buffer. Setup at SS is 4.0 ps
better than release 1.1's in the base, on the same mapper path
(``runs/paths_signoff8.rst``), after the base's different hold repair and
routes; the change leaves it unchanged. Setup in scan
shift falls by 65.5 ps at SS in the release, on the core reset's crossing into
the ring node's synchronizer, whose net now also feeds the patch; it keeps
+484.0 ps. Release 1.1's skew at TT was not recorded.

Not checked and open
--------------------

- The base's two timing ECO routes stop on DRT-1231 in every run and route
  every signal net again from the guides (in route-9, 47 and 45 minutes, or 56
  and 53 with the failed try). The targeted retry serves only the change's route.
- The rule that finds changed registers takes only added registers and the
  registers that read them; ``equiv`` is what proves that nothing else
  changed.
- ``u_regs.table_mixed`` is on no scan chain, so scan cannot observe or set
  it.
- The stage's slack print for the changed registers is 10^12 times too large
  (the figures above are divided back).
