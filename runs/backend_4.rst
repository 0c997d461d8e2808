Back end, fourth run
====================

This run rebuilt the design from a clean checkout to sign-off with one
``make signoff`` (run route-4 for the flow, signoff-4 for the sign-off
command), with the clock wires on M6 and M7 chosen in run cts-5 and the enable
trees below. The trials that decided the repeater reach ran on the placement
of route-3 and are named cts-6. Slack is in the functional mode at SS for
setup and FF for hold unless stated otherwise.

Enable nets of the clock gate copies
------------------------------------

Sign-off's ``electrical`` check on route-3 read::

    slew/func/FF: 16 pins over; worst u_mapper.u_clock_gate.u_cell_copy274/ENA 0.3409 ns (at most 0.32), u_mapper.u_clock_gate.u_cell_copy276/ENA 0.3404 ns (at most 0.32)

The copies of a clock gate take the gate's enable net, so the mapper's enable
net drove 293 gate pins spread over the unit, with no buffer below it before
global route. The slew was nearly the same at SS, TT and FF (332, 332 and
341 ps), so the wire set it, not the driving cell. The repair at global route
had strung the loads on a few long wires, and the flow's estimate there found
no pin over the limit.

The clock tree stage now builds a tree by location on every enable net of a
copied gate with more than 24 pins, as it does for the scan enable. On route-3's
placement that is 6 of 126 enable nets (cts-6)::

    fanout_tree: u_traceback.u_clock_gate.enable drives 287 pins through 16 buffers (BUFx4f_ASAP7_75t_L) in 1 levels, 16 on the net itself
    fanout_tree: u_mapper.u_clock_gate.enable drives 293 pins through 16 buffers (BUFx4f_ASAP7_75t_L) in 1 levels, 16 on the net itself
    cts: 6 of 126 enable nets of copied gates given trees

Setup at SS after the clock tree stage's repair stayed at 0.0 ps WNS and 0 TNS
on that placement.

Repeater reach of the clock trees
---------------------------------

With the clock wires on M6 and M7, three tree buffer inputs of run cts-5 stayed
over 60 ps at TT (64.7 ps), all on the two top-level nets below::

    pin core_clk core_clk_tree_2_2/A buffer 0 116.266418 7.877712
    driver core_clk core_clk_tree_2_2/Y buffer 0 133.644760 28.076820
    pin core_clk core_clk_balance_a_branch_62/A buffer 0 153.982742 64.688911
    driver core_clk core_clk_tree_1_1/Y buffer 0 178.669373 23.700798
    pin core_clk core_clk_tree_0_6/A buffer 0 199.285721 64.657921

(arrival and slew in ps, at TT, on cts-5's routed database extracted with the
flow's rules). The driving buffers' own output slew is 24 to 28 ps; the wire
adds 20 ps of delay to loads 53 and 60 um from their driver, where 60 um of M6
would give about 6 ps. The routed wires of ``core_clk_tree_1_1_net`` run 52 um
on M5 and 16 um on M4 besides 58 um on M6, and its global route guides already
hold M4 and M5 boxes beyond the pins' via stacks (16 and 12 guides against 9
pins). M4 and M5 have 1.6 to 1.7 times M6's resistance per micron in the kit's
wire table.

A shorter repeater reach takes the far loads off these nets, at the cost of
one more buffer on the latest paths. Trials on route-3's placement with the
enable trees (run cts-6), registers' clock arrivals at SS on the global
routes' parasitics:

.. list-table::
   :header-rows: 1

   * - repeaters for loads beyond
     - core tree repeaters
     - arrivals at SS (global route)
     - spread
     - hold buffers at global route
   * - 60 um
     - 19
     - 289.9 to 321.1 ps
     - 31.2 ps
     - 1,672
   * - 50 um
     - 26
     - 304.7 to 339.9 ps
     - 35.2 ps
     - 1,534
   * - 45 um
     - 33
     - 309.5 to 346.3 ps
     - 36.8 ps
     - 1,447

Extraction after detailed route added 6 ps to the latest arrival in cts-5
(321.1 ps at global route, 327.1 ps extracted). At 50 um the latest arrival
would then lie about 4 ps under the 350 ps limit, against 15 ps of margin
sought for the chip's balancing, so the reach stays at 60 um. The few tree
buffer inputs over 60 ps on wires that leave M6 and M7 are a known weakness of
this tree; the release run kept them (below).

ECO route: a pin without access point
-------------------------------------

Both ECO rounds were first run on cts-5's routed database (M6 and M7 clock
wires, route-3's placement) before the release run. Round 1 found::

    eco: setup 7.0 ps, hold 0.4 ps, 73 slew, capacitance or fanout violations
    eco: 128 cells added, 246 nets to route again

Its incremental detailed route stopped in the router's third pass::

    [INFO DRT-0199]   Number of violations = 554.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin mapper_map_h_wdata\[36\]/SE does not have access point

The flop had neither moved nor changed in the ECO, and its scan enable net was
routed in the database that the ECO read. The router keeps only the access
points of a pin that fall inside the window it is routing, and its windows
shift from pass to pass, so a pin that straddles a window's edge with all its
access points outside stops the run when a nearby violation makes the router
rip up that net. (The first attempt at this route ran out of memory beside
three global route trials; the route needs about 38 GB at 8 threads.)

The ECO route step now catches that stop: when its log shows DRT-1231, a
second session takes the wires of every signal net out and routes the whole
design again from its global route guides, as the detailed route stage does.
The fallback was seen to run on a stand-in router that fails with DRT-1231,
and its session was seen to take out the wires of 100,968 signal nets and
start the router on the repaired database; it was not run to the end there.
In the release run neither ECO route stopped, so the fallback did not run.

The release run
---------------

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` ran from a clean
checkout of commit 244f9a9 with an empty build folder (run route-4 for the
flow, signoff-4 for the sign-off command). Commit 4af406f, the ECO route's
fallback and this record's first sections, was pulled into the checkout while
global route ran; the stages before the ECO read none of the files that it
changed. Placement came out the same as route-3's, since nothing before the
clock tree stage had changed, so the trials of cts-6 ran on this run's own
placement. The run started at 20:58 and the flow's stages took 115 minutes,
sign-off about 24 more; its last line::

    SIGNOFF PASS plt_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Stage times (``times.txt`` of the build)::

    1_synth 200 s status 0
    5_1_global_place 892 s status 0
    6_cts 201 s status 0
    7_1_global_route 282 s status 0
    7_2_route 2107 s status 0
    8_1_eco_repair 176 s status 0
    8_2_eco_route 1139 s status 0
    8_3_eco_repair 163 s status 0
    8_4_eco_route 1115 s status 0
    9_final 154 s status 0

The detailed route reached no violation in seven passes (31 minutes, 39.6 GB
at its peak at 10 threads)::

    [INFO DRT-0199]   Number of violations = 27206.
    [INFO DRT-0199]   Number of violations = 3098.
    [INFO DRT-0199]   Number of violations = 1650.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The two ECO rounds on the flow's own extraction::

    eco: setup 16.2 ps, hold 1.0 ps, 1 slew, capacitance or fanout violations
    eco: 117 cells added, 219 nets to route again
    eco_before: hold WNS at ff -4.3 ps, TNS -8.3 ps
    eco: 24 cells added, 48 nets to route again

The first round's routes moved hold at FF to -4.3 ps on two endpoints, which
the second round repaired; its routes left 0 router violations.

Before and after
----------------

Slack from sign-off (extracted, 5% OCV), clock figures from the project's
clock script on the final database unless marked; hold buffers from the
repair logs; utilization placed from the own check on the placed database,
routed from sign-off's ``utilisation_pct``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 / signoff-3
     - route-4 / signoff-4
   * - setup WNS at SS (func, mbist)
     - +7.8 ps
     - +16.2 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS at FF
     - -14.4 ps (13 endpoints)
     - +10.1 ps
   * - hold WNS at TT / SS
     - -4.9 ps / +8.7 ps
     - +19.8 ps / +25.6 ps
   * - hold buffers (placement, global route, ECO)
     - 2,307 (277, 1,315, 715)
     - 2,088 (277, 1,672, 115 + 24)
   * - core_clk insertion at SS, all sinks
     - 228.1 to 308.6 ps
     - 259.8 to 326.8 ps
   * - core_clk register skew at SS / FF
     - 50.0 / 44.2 ps
     - 38.3 / 30.0 ps
   * - port registers from the mean at SS (sign-off)
     - 26.7 ps
     - 7.8 ps
   * - clock-pin slew at TT (sign-off, 14,218 pins)
     - 42.2 ps
     - 42.6 ps
   * - tree buffer inputs over 60 ps at TT (clock script)
     - 4, up to 71.7 ps
     - 3, up to 65.1 ps
   * - slew violations (sign-off, 320 ps)
     - 16 enable pins at FF, up to 341 ps
     - 0, worst 317.8 ps
   * - router violations, DRC markers, LVS opens
     - 42 (0 after ECO), 110, 1
     - 0, 0, 0
   * - utilization placed / routed
     - 52.0% / 53.5%
     - 51.95% / 53.5%
   * - placed cells (sign-off)
     - 100,062
     - 99,953
   * - clock network power / total at TT
     - 9.9 / 35.2 mW
     - 10.2 / 35.5 mW
   * - static IR drop VDD / VSS
     - 6.14 / 10.42 mV
     - 6.03 / 10.4 mV

The clock wires on M6 and M7 cost 18 ps of latest arrival against route-3's
double-width wires (326.8 against 308.6 ps) and 0.3 mW of clock power, and
bought a routing without violations, no open net and 12 ps less skew. The
latest arrival is 23 ps under the 350 ps limit.

Own checks on the final database (``make signoff``): scan shift through all
16 chains (14,211 flops, 943 or 944 per core chain and 53 on the ring chain),
four-state reset, SLVT share (12.9%) and utilization (51.95% placed) pass.
The clock script fails on the three tree buffer inputs above::

    check_clocks: FAIL func tt core_clk: 3 of 16597 tree pins over the 60 ps clock slew at TT, core_clk_tree_0_6/A at 65.1 ps
    check_clocks: FAIL func ss core_clk: 3 of 16597 tree pins over the 60 ps clock slew at SS, core_clk_balance_a_branch_62/A at 70.0 ps

Every register, gate and macro clock pin is within 60 ps at every corner; the
three pins are inputs of tree buffers on the two nets described above. The
worst paths are in ``paths_signoff4.rst``.

Sign-off's DRC deck ran on 98 of the die's 486 windows, drawn by its seed, and
found no marker in the 258 rules that it judges; it printed::

    note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
    note: the deck ran on 98 of the die's 486 windows; --seed draws others
    note: 66494 markers lie in 18 rules that stock blocks break too, and are not judged

Two more draws of 98 windows each on the same build, ``signoff run
signoff/plt_search.toml --only drc --seed 2`` and ``--seed 3``, each with its
own output folder, passed as well (``drc`` 3 of 3 items; 67,746 unjudged
markers in the draw of seed 2). Whether the three draws overlap was not read.

Release bars
------------

``signoff run signoff/plt_search.toml --release`` on route-4's build, from
the same checkout (run release-4, 6 cores, beside other runs),
ended::

    SIGNOFF PASS plt_search: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ``record`` check passed there, since the figures equal those that
signoff-4 wrote to ``runs/signoff.csv``.

Repeat from the release commit
------------------------------

A second ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` ran from a
clean checkout of commit 66c08f2 (the first commit with this run's figures)
with an empty build folder, beside other runs (route-5 for the flow, signoff-5
for the sign-off command). Every stage's log lines compared so far are the
same as route-4's, and the final netlist, DEF, the body of the SPEF and the
SS timing model are byte for byte the same (the SPEF differs in its date
line). Its sign-off wrote the same figures to ``runs/signoff.csv``. Its last line::

    SIGNOFF PASS plt_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its own checks gave the same results as route-4's: scan shift, four-state reset, SLVT share (12.9%) and utilization (51.95% placed) pass, the clock script fails on the same three tree buffer inputs (65.1 ps at TT at ``core_clk_tree_0_6/A``), and every bad input fails its check. ``make signoff`` therefore exits with status 2 after the own checks, as it did in route-4.
