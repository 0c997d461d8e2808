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
this tree; the release run's figures below say whether any remain.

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
