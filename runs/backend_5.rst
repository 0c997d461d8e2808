Back end, fifth run: clock tree buffer inputs
=============================================

Release 1.0 (build route-4) left three core clock tree buffer inputs over the
specification's 60 ps of clock slew in the project's clock script: 65.1 ps at
TT at ``core_clk_tree_0_6/A`` and 70.0 ps at SS at
``core_clk_balance_a_branch_62/A`` (the third, ``core_clk_repeater_18/A``,
had 68.0 ps at SS). This record
holds the diagnosis on the release placement, the trials at the clock tree
stage and at global route, the change to the clock script's scan shift
mode, and the release run route-6 that closed the miss. Unless a line says otherwise, the trials start from route-4's placed
database (``5_2_place.odb``), run the flow's clock tree and global route
stages, and read the clock script's sessions on the global routes' parasitics
(the SS SPEF that the global route stage writes from its first global
route, read for the SS and the TT session, functional mode; the clock nets above the leaves
do not change after it in that stage, whose later repairs move only unheld cells).

Diagnosis
---------

Two causes, one for each net.

**Clock nets leave M6 and M7 in the global router's overflow iterations.**
The global route stage of route-4 found the clock nets and ran three extra
iterations to remove overflow::

    [INFO GRT-0019] Found 2445 clock nets.
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/50
    [INFO GRT-0102] Start extra iteration 2/50
    [INFO GRT-0102] Start extra iteration 3/50

On route-4's clock tree database, 23 clock nets above the leaves (nets with
no register, clock gate or macro clock pin among their loads, which the
router keeps on the clock layers M6 and M7) came out of that global route
with guides below M6 beyond one gcell; the longest were
``core_clk_tree_1_16_net`` (70.1 um), ``core_clk_tree_1_1_net`` (68.4 um)
and ``core_clk_tree_1_11_net`` (47.9 um). The same route with
``-congestion_iterations 0 -allow_congestion`` left none of them below M6,
with overflow on the clock layers themselves::

    M6              773161        119902           15.51%             2 /  0 / 202
    M7              779069          9693            1.24%             1 /  2 / 134

The congestion report of that route names no clock net on its 408 overflowed
edges of the two-dimensional grid, and setting the capacity adjustment of M6
and M7 from 0.25 to 0 left the overflow nearly as it was (193 and 127), so
the capacity given up to the adjustment is not the cause. The gcells are
0.57 um. The power straps take whole gcell rows on M6 (0.29 um straps, a
VDD and VSS pair every 5.4 um: 72 of 308 rows touched) and whole gcell
columns on M7 (0.54 um straps, a pair every 10.8 um: 98 of 464 columns). The
router routes every net first on the two-dimensional grid, whose capacity
sums all layers, so a clock net's wire can run along a row or column whose
M6 or M7 edge has no capacity; the layer assignment then overflows there,
and the extra iterations route such nets again, this time onto M4 and M5.
``core_clk_tree_1_1``, the driver of ``core_clk_tree_1_1_net``, stood at x
26.14 to 27.32 um, under the M7 VDD strap at 25.95 to 26.49 um, and the
net's guides ran up the column x 26.22 to 26.79 um on M5 from y 46.2 to
65.6 um, and on M4 and M5 for most of the rest (16 M4 and 12 M5 guides
against 9 pins).

**A tree net reaches across the map_v macros.** ``core_clk_tree_2_2_net``
kept its guides on M6 and M7 in route-4 as in every trial below, and its far
pins stayed over 60 ps. Its driver stood at x 195.5 um, beside the left edge
of ``u_map_v0`` (x 202.8 to 236.3 um with ``u_map_v1``, y 1.1 to 85.1 um),
and four of its eight loads lay on the far side of the two macros, 65 to
72 um away (trial 3 below)::

    NET core_clk_tree_2_2_net driver core_clk_tree_2_2 BUFx16f_ASAP7_75t_SL at 195.5 64.0
       core_clk_balance_a_branch_62 BUFx4f_ASAP7_75t_SL at 254.4 57.8 dist 65.2
       core_clk_balance_a_branch_49 BUFx4f_ASAP7_75t_SL at 243.6 87.5 dist 71.6
       core_clk_repeater_20 BUFx16f_ASAP7_75t_SL at 244.0 81.8 dist 66.4
       core_clk_repeater_19 BUFx16f_ASAP7_75t_SL at 238.8 41.0 dist 66.3

(locations and Manhattan distances in um). The net carries 36.7 fF and
3.7 kOhm of wire on the global routes' parasitics (28.7 fF and 3.6 kOhm
extracted in route-4). The clock tree stage repeats loads further than 60 um
from their driver, but it measured the distances from the tree buffers'
planned places, before legalization moved the buffers that were planned on
a macro to its edge. A larger driver does not cure it: with BUFx24 for every
tree buffer (trial 4) the worst input on placement estimates fell only from
71.3 to 67.0 ps, and the latest register arrival rose by 24 ps.

Trials
------

Each trial ran the clock tree and global route stages of the flow on
route-4's placement (run cts-7, trials a to n). "CTS latest" is the flow's
own report of the latest register arrival at SS after the clock tree stage,
"GR latest" the same after global route; "tree pins over 60 ps" and "worst"
are the clock script's, functional mode, on the global routes' parasitics.
Route-4's own clock tree and global route databases read as follows on the
same scripts: CTS latest 306.8 ps, GR latest 321.1 ps, 23 nets below M6, 8
tree pins over 60 ps at SS (worst 77.2 ps at
``core_clk_balance_a_branch_62/A``) and 3 at TT (70.7 ps), 1,672 hold
buffers.

.. list-table::
   :header-rows: 1

   * - trial
     - change from route-4's flow
     - CTS latest (ps)
     - GR latest (ps)
     - nets below M6
     - tree pins over 60 ps, SS / TT
     - worst at SS (ps)
     - hold buffers
     - outcome
   * - a
     - buffers clear of the M6 and M7 straps
     - 308.4
     - 318.0
     - 0
     - 5 / 2
     - 74.3
     - 1,702
     - kept
   * - b
     - a, and every balancing chain beside its net's driver
     - 330.3 (spread 58.4)
     - not run
     -
     -
     -
     -
     - rejected: the chains' small buffers drove the long wires
   * - c
     - a, and repeaters placed short of any macro on their way
     - 308.0
     - 316.3
     - 1 (41.6 um)
     - 5 / 3
     - 74.3
     - 1,545
     - kept
   * - d
     - c with BUFx24 for every tree buffer
     - 331.7
     - not run
     -
     -
     - 67.0 (placement estimate, c: 71.3)
     -
     - rejected for the insertion limit
   * - e, f
     - c with repeaters and chains within 40 or 30 um of the driver
     - 332.0, 348.4
     - not run
     -
     -
     -
     -
     - rejected: 25 and 29 repeaters, against 19 in route-4
   * - g, h
     - c with the tree legalized before the repeater reach is measured, without and with chains at the driver
     - 334.4, 336.9
     - not run
     -
     -
     -
     -
     - rejected: 30 repeaters
   * - i
     - c with tree groups split at macros
     - 291.6
     - 295.4
     - 0
     - 0 / 0
     - 58.2
     - 1,786
     - kept
   * - j
     - i with the tree legalized before the repeater reach is measured
     - 289.0
     - 295.3
     - 0
     - 0 / 0
     - 58.2
     - 1,725
     - no gain over i
   * - k, l
     - i with a repeater reach of 50 or 45 um
     - 324.5, 377.3
     - not run
     -
     -
     -
     -
     - rejected for the insertion limit
   * - m
     - i with a repeater reach of 55 um
     - 305.6
     - 307.2
     - 1 (25.6 um)
     - 0 / 0
     - 53.7
     - 1,498
     - 14 ps later than n for the same slew
   * - n
     - i, and balancing chains for branches over 40 um from the driver started by a tree buffer beside it
     - 292.6
     - 293.6
     - 0
     - 0 / 0
     - 53.1 (at a register clock pin; 52.7 at a tree buffer input)
     - 1,458
     - chosen

Trial n is the flow from commit 8c4967c on: strap clearance
(``flow/strap_clearance.tcl``), tree groups split at macros
(``CTS_TREE_AVOID_MACROS``), repeaters short of macros, and the balancing
chains' first stage beside the driver for branches over 40 um away
(``CTS_INPUT_REACH_UM``). On trial n's global routes the clock script read,
functional mode::

    func ss core_clk: insertion 254.3 to 314.8 ps (u_side.g_record[1].g_palette[29].color[15]/CLK), register mean 299.7 ps, skew 29.0 ps
    func ss core_clk: 300 port registers, farthest 9.8 ps from the mean (u_ingest.beat_data[75]/CLK at 309.5 ps)
    func ss core_clk: clock slew at most 53.1 ps at u_side.g_record[0].g_palette[24].color[29]/CLK (flop), 0 of 16648 tree pins over 60 ps
    func tt core_clk: clock slew at most 45.6 ps at core_clk_repeater_9/A (buffer), 0 of 16648 tree pins over 60 ps

and the global route stage's own report::

    route: 0 clock nets above the leaves with guides below M6, 0.0 um in all (most 0.0 um on )
    clock: core_clk at ss, 14173 sinks, arrival 266.4 to 293.6 ps, mean 279.5, spread 27.2, furthest from mean 14.1
    global_route: setup WNS at ss 0.0 ps, TNS 0.0 ps
    global_route: hold WNS at ff 0.0 ps, TNS 0.0 ps

On route-4, extraction after detailed routing gave the tree buffer inputs 5
to 12 ps less slew than the global routes' estimate at the far pins over
60 ps, and no pin above 40 ps more than 2.8 ps (register clock pins on the
leaf nets), so 53.1 ps at global route leaves about 4 ps of margin in the
worst case. The latest arrival at global route, 293.6 ps against 321.1 ps
for route-4, leaves room for the 6 ps that extraction added in cts-5.

The clock script in the scan shift mode
---------------------------------------

In the scan shift mode the clock script printed, at every corner, that the
14,112 sinks behind clock gates held open by case analysis had no arrival,
so its insertion and skew there covered about 1,400 of the 15,519 core clock
sinks. Sign-off times those registers in that mode: its scan shift hold path
at FF in signoff-4 runs through ``u_mapper.u_clock_gate.u_cell_copy203/GCLK``.

The difference is in the Liberty. Each of the kit's clock gates (``ICG*``)
has three timing groups from CLK to GCLK: one without a condition, with rise
and fall tables, and two falling-edge groups with ``when`` conditions
``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. With scan_en held at 1, the
first condition holds, OpenSTA sets the unconditional group aside, and only
a falling edge passes the gate. On route-4's final database at TT in the scan
shift mode, one session with the kit's sequential Liberty and one with a copy
whose CLK-to-GCLK groups keep no condition gave::

    kit's Liberty:      driver core_clk u_mapper.u_clock_gate.u_cell_copy203/GCLK gate 1 -INF 22.331045
    copy:               driver core_clk u_mapper.u_clock_gate.u_cell_copy203/GCLK gate 1 233.314087 22.331045

(held, arrival and slew in ps). ``scripts/clock_gate_views.py`` writes that
copy for each threshold voltage and corner (10 clock gates and 20 groups in
each file); the clock script reads it in place of the kit's sequential
Liberty, refuses a sequential Liberty that the generator did not write, and
fails on any sink without an arrival, held open or not. The flow and
sign-off read the kit's Liberty as before.

On route-4's final database the script then measured every sink in every
mode; scan shift gave the functional mode's figures (SS: insertion 259.8 to
326.8 ps, skew 38.3 ps; 14,112 sinks behind held-open gates, all with an
arrival). The new bad input, ``tests/cases/clock_gate_arc_disabled.sdc``,
disables the CLK-to-GCLK arc of ``u_mapper.u_clock_gate.u_cell``; the script
failed on it with ``sinks get no clock arrival`` (``check-clocks-bad``, both
bad inputs failing as expected).

The release run
---------------

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` ran from a clean
clone of commit 8c4967c with an empty build folder (run route-6 for the
flow, signoff-6 for the sign-off command), from 06:53 to 09:37, 164 minutes.
Its placed database is the same bytes as route-4's, and its global route
database the same bytes as trial n's. The stages' own lines::

    route: 0 clock nets above the leaves with guides below M6, 0.0 um in all (most 0.0 um on )
    [INFO RSZ-0032] Inserted 1458 hold buffers.
    eco: setup 16.7 ps, hold 1.0 ps, 10 slew, capacitance or fanout violations
    eco: 76 cells added, 147 nets to route again
    eco: setup 16.7 ps, hold -2.0 ps, 0 slew, capacitance or fanout violations
    eco: 3 cells added, 6 nets to route again

(the ECO's figures are the worst slack at SS and FF on its own extraction; each round repairs hold with a 10 ps margin).
Sign-off ended::

    SIGNOFF PASS plt_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the own checks::

    own-checks: 0 of 5 failed
    own-checks-bad: 0 of 5 failed

The clock script on the final database, every mode at SS, TT and FF (the
functional mode's lines; scan shift and mbist give the same insertion, skew
and slew, scan shift with all 14,112 sinks behind held-open gates timed)::

    check_clocks: func ss core_clk: insertion 237.7 to 299.4 ps (u_side.g_record[0].g_palette[8].color[3]/CLK), register mean 282.1 ps, skew 30.9 ps
    check_clocks: func ss core_clk: clock slew at most 53.4 ps at u_side.g_record[0].g_palette[24].color[29]/CLK (flop), 0 of 16648 tree pins over 60 ps
    check_clocks: func tt core_clk: clock slew at most 40.6 ps at u_side.g_record[0].g_palette[24].color[29]/CLK (flop), 0 of 16648 tree pins over 60 ps
    check_clocks: func ff core_clk: insertion 159.2 to 202.4 ps (u_side.g_record[0].g_palette[8].color[3]/CLK), register mean 187.4 ps, skew 25.6 ps
    check_clocks: func ff core_clk: clock slew at most 38.2 ps at core_clk_repeater_9/A (buffer), 0 of 16648 tree pins over 60 ps

The worst tree buffer input is ``core_clk_repeater_9/A``: 45.7 ps at SS,
39.8 ps at TT (its 52.7 ps at SS on trial n's global routes came down by
7 ps with extraction, as route-4's far pins did).

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - route-4, signoff-4 (release 1.0)
     - route-6, signoff-6
   * - core_clk insertion at SS (clock script)
     - 259.8 to 326.8 ps
     - 237.7 to 299.4 ps (50.6 ps under 350)
   * - register skew, SS / FF
     - 38.3 / 30.0 ps
     - 30.9 / 25.6 ps
   * - port registers from the mean, SS / FF (sign-off)
     - 7.8 / 8.9 ps
     - 11.0 / 9.5 ps
   * - tree pins over 60 ps
     - 3 of 16,597 (70.0 ps SS, 65.1 ps TT)
     - 0 of 16,648 (53.4 ps SS, 40.6 ps TT)
   * - worst tree buffer input, SS / TT
     - 70.0 / 65.1 ps
     - 45.7 / 39.8 ps
   * - clock nets above the leaves with guides below M6
     - 23
     - 0
   * - setup at SS, func / scan_shift / mbist
     - +16.2 / +548.0 / +16.2 ps
     - +16.7 / +542.6 / +16.7 ps
   * - hold at FF, every mode
     - +10.1 ps (+10.8 mbist)
     - +2.1 ps
   * - slew or capacitance violations
     - 0 (worst 317.8 ps)
     - 0 (worst 312.1 ps)
   * - hold buffers (placement, global route, ECO)
     - 2,088 (277, 1,672, 139)
     - 1,809 (277, 1,458, 74)
   * - clock network power
     - 10.2 mW
     - 10.4 mW
   * - total power
     - 35.5 mW
     - 35.7 mW
   * - placed cells
     - 99,953
     - 99,715
   * - utilization placed / routed
     - 51.95% / 53.5%
     - 51.95% / 53.5%
   * - IR drop VDD / VSS
     - 6.03 / 10.4 mV
     - 6.14 / 10.6 mV
   * - DRC, judged rules
     - 0 markers
     - 0 markers
   * - LVS
     - clean
     - clean

Hold at FF fell from +10.1 to +2.1 ps. The worst hold path is now an input
port path (``side_data[46]`` to ``side_pred_write_data[46]``, see
``paths_signoff6.rst``), whose register sits 27.5 ps after the ports'
reference arrival with the check's derates. The ECO's second round found
-2.0 ps on its own extraction and repaired with its 10 ps margin, and
sign-off's extraction then read +2.1 ps on this path. The tree has 9
more buffers and the clock network 0.2 mW more power (more tree buffers
from the groups split at macros and the chains' first stages, 14 repeaters
against 19). Clock power and hold buffers are within what the change
accounts for.

Release bars
~~~~~~~~~~~~

``signoff run signoff/plt_search.toml --release -j 10`` on route-6's build,
in the checkout of the run with the pending list emptied as committed after
it, ended (run release-6, 10:07)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS plt_search: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A second draw of the DRC deck's windows on route-6's GDS,
``signoff run signoff/plt_search.toml --only drc --seed 2`` (run drc-6), also
passed::

    PASS  drc          3 of 3 items passed, 1709 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 67661 markers lie in 18 rules that stock blocks break too, and are not judged
