Release 1.3: the 1.0 GHz speed grade
====================================

Release 1.3 closes the block at a core clock period of 1.000 ns, with every
other target as in release 1.2, in release 1.2's outline, pins and grid. This
record holds the analysis that gives each change after RTL freeze its reason,
the changes with their effect at placement, the runs, and the cause and fix of
the timing ECO routes' stops on DRT-1231. Times are in ps at SS with 5% OCV,
33 ps of setup uncertainty and the port budgets of the specification in
absolute time (500 ps on samples, 555 ps on side information and
``res_ready``, 445 ps on outputs, 4 ns each way on the ring).

1. Where 1.0 GHz fails on release 1.2
-------------------------------------

Run timing-10 timed release 1.2 (build route-9, commit 3cabae5) at 1.000 ns
with the committed constraints of this release: its final database with its
extracted parasitics and propagated clocks, and its placement
(``5_2_place.odb`` of the base, the database that the placement stage judges)
with placement parasitics and ideal clocks, each in the func and mbist modes::

    make timing-groups TIMING_DB=<route-9>/flow/9_final.odb TIMING_SPEF=<route-9>/flow/9_final.spef TIMING_MODE=func
    make timing-groups TIMING_DB=<route-9>/base/5_2_place.odb TIMING_MODE=func

``scripts/timing_groups.tcl`` lists every endpoint below 0 ps with the
startpoint and the logic depth (cells other than buffers and inverters) of its
worst path, and reports each group of ``flow/named_paths.txt`` in full;
``scripts/timing_groups.py`` groups the endpoints by unit and by start and end
register groups (bit indices as ``[*]``) and draws the histogram. No repair
ran at the new period: these are release 1.2's cells and wires.

.. list-table:: Failing endpoints at 1.000 ns (run timing-10)
   :header-rows: 1

   * - database
     - mode
     - failing endpoints
     - worst
     - total negative slack
   * - final, extracted
     - func
     - 908
     - -94.5
     - -33,520
   * - final, extracted
     - mbist
     - 811
     - -94.5
     - -31,021
   * - placement
     - func
     - 706
     - -97.4
     - -24,333
   * - placement
     - mbist
     - 642
     - -97.4
     - -22,701

Slack histogram of the final database in func (10 ps bins, from -100 ps):
1, 19, 45, 87, 154, 119, 110, 110, 120, 143 endpoints.

.. list-table:: Failing endpoints by unit, final database, func
   :header-rows: 1

   * - unit
     - endpoints
     - worst
     - total negative slack
   * - ``u_mapper``
     - 89
     - -94.5
     - -2,867
   * - ``u_traceback``
     - 141
     - -87.3
     - -3,568
   * - ``u_lane_h``
     - 243
     - -84.7
     - -11,659
   * - ``u_lane_v``
     - 273
     - -84.2
     - -11,569
   * - ``u_ingest``
     - 3
     - -72.8
     - -173
   * - ``u_side``
     - 80
     - -56.2
     - -2,623
   * - ports and top
     - 65
     - -55.1
     - -961
   * - ``u_select``
     - 12
     - -15.4
     - -82
   * - ``u_hist_rf0``, ``u_hist_rf1``
     - 2
     - -8.8
     - -17

The groups, final database, func (endpoints, worst slack, logic depth of the
worst path); mbist has the same core groups without the port paths:

.. list-table::
   :header-rows: 1

   * - start -> end
     - endpoints
     - worst
     - depth
   * - ``u_mapper.escape_sample`` -> ``u_mapper.levels``
     - 30
     - -94.5
     - 24
   * - ``u_traceback.level_group`` -> ``level_next_count``
     - 3
     - -87.3
     - 17
   * - ``u_lane_h.path`` -> ``u_lane_h.escape_line``
     - 96
     - -84.7
     - 22
   * - ``u_lane_v.path`` -> ``u_lane_v.path``
     - 60
     - -84.2
     - 23
   * - ``u_lane_h.path`` -> ``u_lane_h.path``
     - 63
     - -82.7
     - 22
   * - ``u_lane_v.above_escape`` -> ``u_lane_v.path``
     - 24
     - -81.2
     - 16
   * - ``u_lane_v.path`` -> ``u_lane_v.escape_line``
     - 96
     - -78.8
     - 22
   * - ``u_traceback.w1_data`` -> ``u_traceback.w2_levels``
     - 48
     - -78.3
     - 25
   * - ``u_mapper.g_column.u_column.distance`` -> ``u_mapper.u_tree.quad_distance``
     - 23
     - -75.6
     - 15
   * - ``smp_valid`` -> ``u_ingest.smp_ready``, ``beat_index``
     - 3
     - -72.8
     - 5
   * - ``u_lane_h.above_escape`` -> ``path``, ``escape_line``
     - 52
     - -72.6
     - 22
   * - ``side_valid`` -> the side unit's clock gate copies (enable)
     - 35
     - -56.2
     - 3
   * - ``u_mapper.position`` -> ``mapper_map_h_wdata``
     - 3
     - -55.1
     - 17
   * - ``u_lane_h.path`` -> ``end_path``; ``u_lane_v.path`` -> ``end_path``
     - 33
     - -52.0
     - 14
   * - ``u_schedule.stage_half`` -> ``u_traceback.push_value``
     - 12
     - -47.2
     - 3
   * - ``u_side.sum_low`` -> ``u_side.g_record.g_cost.cost``
     - 44
     - -45.9
     - 17
   * - ``u_traceback.g_quantize.u_quantize.scale`` -> ``w2_levels``
     - 10
     - -30.6
     - 24
   * - ``u_traceback.entry_count`` -> ``entry``
     - 63
     - -28.2
     - 11
   * - ``res_ready`` -> ``res_data`` registers
     - 58
     - -20.0
     - 3
   * - ``core_reset`` -> ``side_ready`` (output)
     - 1
     - -19.7
     - 1
   * - 54 further groups (the worst: ``u_lane_v.path`` -> ``pointer``, -72.4 ps;
       ``u_lane_h.path`` -> ``above_escape``, -66.2 ps; the lanes' run cost stage
       from ``index``, -49.9 ps)
     - 151
     - -72.4 to -0.4
     - 1 to 25

The trellis lanes' add-compare-select loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop over the state costs (``path`` to ``path``) fails by 84.2 ps in the
vertical lane and 82.7 ps in the horizontal lane on the final database, and by
80.7 ps on the placement; the survivor lines (``escape_line``) and above-escape
bits that the same select writes fail by up to 84.7 and 72.6 ps. Its worst
path on the final database (``u_lane_v.path[3][2]`` to ``path[3][11]``, 23
cells other than buffers and inverters):

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - launch clock
     - 292.6
   * - state cost register, clock to output (SDFHx1, LVT, fanout 5)
     - 95.0
   * - buffer to the 12 comparators and 4 adders of the state (fanout 12)
     - 56.6
   * - carry-save layers of the comparison (three XNOR levels)
     - 130.8
   * - sign of the difference and survivor select (16 levels of AO21, AO22, AO221, MAJ, OA21 and OA22)
     - 553.6
   * - buffer on the survivor select (fanout 11)
     - 56.8
   * - survivor multiplexer (OA222, OAI21)
     - 91.4
   * - capture clock 1,233.2 - 1,000, less reconvergence 21.4, setup 29.2
     - (required 1,192.3; arrival 1,276.5)

The comparison's carry chain is mapped as a chain of complex gates: the same
RTL synthesized alone (the trellis as the top) reaches 585 ps from register to
register without wires, against 805 ps for the same path in the whole
design's netlist. ABC maps every path up to the design's longest path in its
model (1,311 ps: the memory BIST's data background driving the 12 macros'
write data through one net of 101 loads) and recovers area on all that is
shorter, so it gives the loop no priority. Synthesizing the trellis and the
quantizers as modules of their own met their paths with 263 and 148 ps more
slack without wires, but added 8% of cell area (13,571 against 12,574 um2 after
synthesis), beyond the utilization budget; it was not taken.

The loop closes in one cycle per sample: in the fresh placement of this
release's constraints (run place-4 below), the placement stage's own repair
takes the loop to +1.5 ps with 127 cells given a faster threshold voltage, and
with a repair margin of 25 ps (place-5) to +24.2 ps. It does not set the speed
grade.

The mapper's escape path, macro access and ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The mapper's escape path (``escape_sample`` to ``levels``: the three
  quantizers' 10 x 15 bit products, rounding at bit 13 + period, variable shift
  and saturation, 24 cells) fails by 94.5 ps on the final database and 54.4 ps
  on the placement. Its launch register drives 10 loads through a BUFx2 (123 +
  61 ps before the first gate) and its last gate a 17.4 fF wire to the
  ``levels`` register (50 ps). The traceback's quantizers (``w1_data`` to
  ``w2_levels``, 25 cells) fail by 78.3 ps.
- Macro access: into the macros the worst is ``u_hist.forward_two`` to the
  histogram register files' inputs, -8.8 ps (2 endpoints) in func and mbist;
  out of the macros the worst is ``u_map_v0`` to ``bist_fail_mask``, +58.6 ps.
  On the placement, macro inputs have +2.1 ps and outputs +106.5 ps.
- Ports against their budgets, final database, func: samples (500 ps) -72.8
  ps at ``smp_valid`` to ``u_ingest.smp_ready``, whose input net runs 22.8 fF
  to its first buffer (94.7 ps) and reaches the register through two
  placement buffers; side information (555 ps) -56.2 ps at ``side_valid`` to
  the enables of the side unit's 35 clock gate copies, whose clock arrives
  about 30 ps before the registers' mean, from which the budget counts;
  ``res_ready`` (555 ps) -20.0 ps to the 58 result registers that it enables;
  outputs (445 ps) -19.7 ps at ``side_ready``, which the synchronized core
  reset forces low; ``res_data`` +316 ps, ``res_valid`` +78.4 ps; the ring
  (4 ns) +5,327 ps or more. In mbist the data ports are closed and the ring and
  macro paths are as in func.

What each group needs
~~~~~~~~~~~~~~~~~~~~~

Run place-4 placed this release's constraints on the RTL of release 1.2 with
its own repair and nothing else: before repair 355 endpoints failed (worst
-76.7 ps), after it none (worst +1.5 ps), for 156 resized cells (127 to a
faster threshold voltage) and 34 buffers. Every group of timing-10 is met
there, so none needs a pipeline cut or work moved to an earlier stage:

- the trellis loop and what its select writes: a restructure that takes the
  32-bit survivor lines out of the select's fanout (change 1 below), then
  cell-level repair and threshold voltage;
- the quantizers of the mapper and the traceback, the traceback's level
  lookup, the mapper's distance tree, the side unit's cost sums, the
  schedule's half select to the lanes and the traceback, the macro inputs:
  cell-level repair and threshold voltage alone (place-4: +1.7, +8.5, +7.9,
  met, +4.5, +7.8 and +10.5 ps after repair);
- the port paths: placement and the clock tree; after repair place-4 has
  ``smp_valid`` at +10.6 ps and ``res_ready`` at +18.9 ps with ideal clocks,
  and the clock gate enables from ``side_valid`` are judged with the tree
  (run cts-9 below).

The bar for the placement is +10 ps at SS with no failing endpoint (SG-3):
place-4's +1.5 ps misses it, so every timing repair of the flow now works to a
margin (change 2).

2. Changes after RTL freeze, judged at placement
------------------------------------------------

Run place-4 placed the RTL of release 1.2 with this release's constraints
(synthesis at 1.000 ns, SDC at 1.000 ns), and nothing else changed. Before its
repair 355 endpoints failed (worst -76.7 ps at ``u_mapper.levels``); the
repair resized 156 cells (127 to a faster threshold voltage) and added 34
buffers and left the worst at +1.5 ps, SLVT 9.0% of the standard cells.
Place-4 misses the bar of +10 ps.

Run place-5 repeated place-4's repair from the same global placement with a
setup margin of 25 ps: 662 endpoints were repaired (1,029 cells resized, 862
of them to a faster threshold voltage, 125 buffers, 7 clones, +0.1% of area),
and the worst setup at SS after legalization and hold repair is +24.2 ps,
SLVT 9.7%. Its clock tree and global route (runs cts-9 and grt-9, same RTL and
flow) show where the placement's slack goes once the clocks propagate and the
wires follow the global routes:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup at SS before repair
     - after repair
     - failing endpoints after repair
     - worst endpoint
   * - place-5
     - placement, ideal clocks
     - -76.7
     - +24.2
     - 0
     - ``u_lane_v.path``
   * - cts-9
     - clock trees, propagated
     - -566.1 (the mapper's clock gate enables before the copies' enables were repaired)
     - -34.0
     - 617
     - ``u_lane_v.escape_line[0][12]`` from ``above_escape[2]``
   * - grt-9
     - global route
     - -66.9
     - -53.9
     - 862
     - ``u_mapper.levels``

In cts-9 the worst path is the trellis loop into a survivor line: its launch
register is clocked at 368.3 ps and its capture register at 310.8 ps, two
copies of the lane's clock gate apart (36.7 ps of it returned as reconvergence
pessimism). In grt-9 the mapper's quantizers are the worst, and the repair
ends 53.9 ps short. RTL of release 1.2 and cell-level repair alone do not
reach the bar after the clock tree.

Change 1: survivor lines formed a position behind the loop (trellis)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Path group: the trellis lanes' add-compare-select loop, ``path`` and
``above_escape`` to ``path``, ``escape_line``, ``above_escape`` and
``pointer`` (timing-10: 591 failing endpoints in the two lanes, -84.7 ps at
the worst; cts-9's worst path).

Each survivor select (``choose``) drove the state cost (24 bits), the
above-escape bit, the back-pointer and the survivor's 32-bit escape line,
about 59 loads, through two buffer levels before the multiplexers. The line
is read only for the above-escape bit of the next position. The lanes now
hold the lines of the position before last (``line_held``) and form the
current survivors' lines in the next cycle from the registered back-pointer
(``pointer``), the held lines and that position's column
(``loop_column_index``): every line bit is then a 4-to-1 multiplexer on
registers, off the loop. The above-escape bit of the next position is read
from the formed lines as before. The function is cycle for cycle the same:
states 0 and 1 always have a survivor (state 0 reaches both), and a state
without one still takes a cleared line. Registers: the 128 line flops of a
lane stay (renamed ``line_held``), 5 + 5 column flops are added, and the
32-bit one-hot column register of the branch stage goes, so each lane adds 10
flops (20 in all) and loses 32.

Bench: the eleven runs pass on the changed RTL (15 of 15 items; the
throughput figures, 1,883 and 518 cycles at 1.000 ns, equal those of the RTL
without the change at the same period, since the ring's handshakes are timed
in ring clock cycles).

Effect at placement, run place-6 (the changed RTL, repair margin 25 ps, same
flow as place-5): before repair 191 endpoints failed (worst -45.8 ps, against
355 and -76.7 ps in place-4), the repair resized 104 cells and added 44
buffers (place-5: 1,029 and 125), and the worst setup after legalization and
hold repair is +25.6 ps with no failing endpoint (hold +9.7 ps at FF), SLVT
9.2%. The loop's groups are at +25.6 ps (``u_lane_h.path`` to ``path``) and
+29.1 ps (``u_lane_v.above_escape`` to ``path``), and the survivor lines are
off the list of the 183 endpoints below +40 ps.

The flat synthesis moves paths that a change does not touch: without wires,
the loop's worst path has 204.9 ps of slack in place-6's netlist against 149.2
ps in place-4's, but the mapper's quantizers, which the change does not touch,
also moved, from 142.0 to 183.1 ps. A trial that also folded the quantizers'
rounding into their products' sums moved the loop back to 96.3 ps and the
quantizers to 79.2 ps without wires, so it was not taken. The part of
place-6's gain that belongs to change 1 alone is therefore not separable from
the synthesis' variation; what the change removes for certain is the 256 line
endpoints and about half of the select's loads.

Change 2: every timing repair works to a setup margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SETUP_MARGIN_PS`` is passed to ``repair_timing -setup`` in the placement,
clock tree, global route and ECO stages. Place-4 against place-5 shows its
cost at placement: +0.1% of area and 735 more cells at a faster threshold
voltage (SLVT 9.0 to 9.7%).

3. The timing ECO routes' stops on DRT-1231
-------------------------------------------

In release 1.2's builds route-8 and route-9, both timing ECO routes of the
base stopped about a fifth of the way into the router's first iteration with
``DRT-1231 Pin ... does not have access point``: round 1 at
``u_select.g_rank[12].bucket[4]/SE``, round 2 at
``u_select.g_rank[4].count[3]/SE``. Each then routed every signal net again
from its guides (route-9: 47 and 45 minutes, 56 and 53 with the failed try).
What route-9's databases show (``7_2_route.odb`` against ``8_1_eco_repair.odb``,
and ``8_3_eco_repair.odb``):

- Both flops are SDFHx1 at x = 14.742 um (one R0, one MX), whose SE pin is an
  M2 bar along the cell's lower edge. Neither flop moved, changed master or
  lost a neighbour: every instance within 3 um east and west and one row up
  and down is the same master at the same place and orientation before and
  after the ECO (the fill cells are taken out and put back in the same
  places).
- None of the nets on the two flops (scan enable, scan input, data, clock,
  output) had its wires destroyed by the ECO: each still has its routed wire
  in the repaired database. The scan enable nets are leaf nets of the scan
  enable tree (``scan_en_tree_cts_0_333_net``, ``_327_net``, 16 and 17 pins).
- The router's pin access step found access points for every standard-cell
  pin (``#stdCellPinNoAp = 0`` in the ECO route's log); the stop comes later,
  inside a routing window of the first iteration.

So the ECO put nothing next to the pins or on their nets; the pins lose their
access inside the router's incremental run, where the existing wires of
untouched nets are in place. Why the router's window finds no usable access
point for these two pins was not found. The fix answers what the run can
control: the timing ECO's route now takes the nets on the named pins out too
and runs again, up to three times (``eco-route`` in ``flow/backend.mk``, with
``flow/clear_nets.tcl``, as the metal-only change's route already did); only
after three stops does it route every signal net again from the guides, and
that fallback stays as a guard. Each attempt has its own log and line in the
stage times, so a build's record shows whether it used either.

4. Run route-10: the first build of release 1.3
-----------------------------------------------

Route-10 built commit 5135bc0's RTL and flow with a repair margin of 25 ps
(the default from 299e990 on) in its own folder, stage by stage from synthesis
(``make FLOW_OUT=build/expB SETUP_MARGIN_PS=25 place``, then ``handoff``); its
placement is place-6. The global route stage ran twice: its first session was
stopped from outside after 142 s, and make ran it again from the clock tree's
database. Setup at SS and hold at FF, in ps, as each stage's own report gives
them (the stages report the worst negative slack, 0.0 where none is negative;
the positive figures are from their path reports):

.. list-table::
   :header-rows: 1

   * - stage
     - setup before repair
     - setup after repair
     - hold after the stage
     - cells added
   * - placement (ideal clocks)
     - -45.8
     - +25.6
     - +9.7
     - 44 buffers, 104 resized; 308 hold buffers
   * - spares
     -
     -
     -
     - 71 clusters, 994 cells (0.91% of the standard-cell area)
   * - clock trees (propagated)
     - -488.6 (clock gate enables before their copies' repair)
     - +24.4
     - -25.5 (repaired at global route)
     - 257 buffers, 929 resized, 8 clones
   * - global route
     - -27.4
     - +3.2
     - met
     - 342 buffers, 1,282 resized; 1,854 hold buffers
   * - detailed route, extracted (ECO round 1 input)
     - +25.1
     - +25.1
     - -2.0
     - 146 (hold), 275 nets routed again
   * - ECO round 2
     - +25.1
     - +25.1
     - -3.0
     - 18 (hold), 35 nets routed again

The detailed route took 55 minutes (3,272 s) and ended with no violation.
ECO round 1's route stopped on DRT-1231 at ``u_traceback.escape_flag[27][27]/SE``
after 13 minutes, again the SE pin of an SDFHx1 on a leaf net of the scan
enable tree (``scan_en_tree_cts_0_438_net``, 16 pins) that the ECO had not
touched: the net kept its wires in the repaired database. The new step took
that net's wires out and routed again (``8_2_eco_route_retry2``, 27 minutes,
status 0); the fallback of routing every net again was not used. Round 2's
route ran without a stop.

Sign-off run signoff-10 on route-10 (``signoff run signoff/plt_search.toml -j 10
--record``, 08:37 to 09:12) ended ``SIGNOFF PASS``: 30 checks passed, among
them ``frozen`` (pins, pin order, outline and ports: 0 changes against
release 1.2's outline DEF), ``equiv``, ``rtl``, ``slack``, ``clocks``,
``electrical``, ``power``, ``ir``, ``drc``, ``lvs``, ``gatesim`` (every bench
run on the synthesized and the final netlist) and ``faults`` (24 of 24);
``antenna``, ``rebuilt`` and ``levels`` had nothing to judge, and ``record``
wrote its figures to ``runs/signoff.csv``. ``period_ns`` is 1.0.

.. list-table:: Slack of signoff-10 (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +16.2
     - +106.6
     - +156.0
     - +25.7
     - +18.5
     - +1.3
   * - mbist
     - +25.1
     - +247.9
     - +292.4
     - +25.7
     - +18.5
     - +10.2
   * - scan_shift
     - +492.8
     - +634.2
     - +709.2
     - +25.7
     - +18.5
     - +1.3

The worst setup path at SS in func is the port path from ``res_ready`` to the
result register ``res_data[4]`` (+16.2 ps); in mbist it is the mapper's
broadcast copy to a column's partial sum (+25.1 ps). The worst hold path at FF
is from ``mapper_map_v_wdata[112]`` to ``u_map_v0``'s write data (+1.3 ps,
against the macro's 50 ps hold time): it misses the release's +2 ps. The ECO
rounds had repaired hold to their 10 ps margin on their own extraction of the
repaired, not yet routed, nets; the routes of round 2 took about 9 ps of it
on this pin.

Power at the peak workload (``test=workload``, 23,736 to 33,151 ns, at 1.000
ns, TT): 36.31 mW, of it the clock network 8.06 mW, sequential 6.46 mW,
combinational 4.42 mW and the macros' estimates 17.37 mW; leakage 0.27 mW.
Static IR drop: VSS 8.67 mV (1.24%), VDD 4.74 mV (0.68%), against 2.4% (21 mV
at 1.25 times the workload's power). Clocks: ``core_clk``'s mean arrival at
the registers 281.6 ps at SS (218.1 ps TT, 184.1 ps FF), skew 48.3 ps, port
registers at most 20.8 ps from the mean, worst clock-pin slew 38.9 ps at TT.
DRC: 0 markers in the 258 judged rules; LVS: 0 opens and 0 shorts of 103,288
nets. Cells: 97,099 after synthesis, 89,722 logic cells and 102,894 placed
instances at sign-off, utilization 53.98% of the core at sign-off (52.50% at
placement with the spares, ``check-utilization``).

5. The sign-off ECO: hold at FF on route-10
-------------------------------------------

Signoff-10's hold at FF (+1.3 ps) is under the release's +2 ps while
sign-off's own limit is 0, so nothing in the flow asked for more. Two repairs
were tried on route-10:

- ECO round 2 again with a hold margin of 16 ps instead of 10, on its own
  extraction: it added 4,157 cells and took 8,202 nets to route again, far
  more than the miss needs, and was stopped before its route.
- Round 3, the sign-off ECO (``flow/eco.tcl`` with ``ECO_ROUND=3``): it reads
  the final database with the parasitics of the sign-off run on it, and
  repairs when setup is under 10 ps or hold under 2 ps there, to the flow's
  margins (25 ps of setup, 10 ps of hold). On route-10 with signoff-10's
  parasitics it found setup +25.1 ps and hold +1.3 ps, added 5 hold buffers
  and took 10 nets to route again (3 minutes); the route took 27 minutes with
  no stop and no violation; the final stage, GDS, timing models and mode
  constraints were then written again from its database (``8_6_eco.odb``).
  The final stage's own timing shows the macro input at +8.0 ps of hold at FF.

The build with round 3 is route-11 (route-10's databases up to
``9_final.odb``, then round 3); its stages were run one by one in route-10's
folder. ``make signoff`` now runs round 3 itself, through ``make
signoff-eco``, whenever the first sign-off run misses a margin
(``check-margins``, the project's check of the release's setup and hold
margins, which fails on signoff-10's figures), writes the views again and runs
sign-off again.

Run release-11 (``signoff run signoff/plt_search.toml --release -j 10``, 10:14
to 10:47) on route-11 ended ``SIGNOFF PASS`` with the release bars: 31 checks
passed, ``record`` among them (every figure within its tolerance of
signoff-10's), and ``antenna``, ``rebuilt`` and ``levels`` had nothing to
judge. Against signoff-10 only the hold figures moved: hold at FF +8.0 ps in
func and scan_shift (the worst now from ``mapper_map_v_wdata[53]`` to
``u_map_v0``), +10.2 ps in mbist; setup at SS +16.2 ps in func and +25.1 ps in
mbist, power 36.31 mW, IR drop 8.67 mV on VSS, as before. The build has
102,899 placed instances (5 more) and 2,330 hold buffers (route-10: 2,325;
release 1.2: 1,814).

One thing in route-10's folder was not the run's own: a ``make picture`` with
``FLOW_OUT=build/flow``, a link to the folder made for the sign-off run, found
the stage records naming another folder and ran the floorplan, scan, grid,
global placement, placement and spare stages again there before it was
stopped in the clock tree stage (09:03). The databases from the clock trees on,
which the final database comes from, are the run's own; the spare stage's
database that ``check-utilization`` reads was written again from the same
inputs.

6. Run route-12: release 1.3 from a clean checkout
--------------------------------------------------

Route-12 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a
clean checkout of commit d906cf3, the release commit, with an empty build
folder, on 2026-12-27 from 11:28 to 15:08; it exited with status 0. No
stage ran outside it, and nothing in its folder came from another build.

.. list-table:: Stages of route-12 (seconds)
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 275
     - 97,099 cells; byte-identical netlist to route-10's
   * - floorplan, scan, power grid
     - 59
     -
   * - global placement
     - 1,223
     - byte-identical to route-10's
   * - placement
     - 141
     - setup +25.6 ps with ideal clocks after repair, 308 hold buffers; byte-identical to route-10's
   * - spares
     - 14
     - 71 clusters, 994 cells, 0.91% of the other standard cells; byte-identical to route-10's
   * - clock trees
     - 625
     - -488.6 ps before the clock gate copies' repair, +24.4 after the stage (257 buffers, 929 resized, 8 clones; all as route-10); hold -25.5 ps, repaired at global route. The database is not byte-identical to route-10's.
   * - global route
     - 750
     - setup -27.4 ps before repair, 0 failing endpoints after; 1,854 hold buffers (as route-10)
   * - detailed route
     - 3,138
     - 0 violations
   * - ECO round 1
     - 270 + 750 + 1,653
     - 152 cells added (150 hold buffers), 285 nets routed again; the route stopped on DRT-1231 at ``u_traceback.escape_flag[27][27]/SE`` after 750 s, the pin of route-10's stop; the retry that takes that net's wires out routed clean (``8_2_eco_route_retry2``); the fallback was not used
   * - ECO round 2
     - 208 + 1,470
     - 19 cells added (8 hold buffers), 36 nets routed again; no stop
   * - final stage, GDS, timing models, mode constraints
     - 556
     - own extraction: setup at SS +25.8 ps, hold at FF +7.3 ps; each timing model written in a session of its own corner

Sign-off run signoff-12 (14:34 to 14:59) ended ``SIGNOFF PASS``: 30 checks
passed, among them ``lock`` (the checkout stood beside the lock folder),
``frozen`` (pins, pin order, outline and ports: 0 changes against release
1.2's outline DEF), ``equiv``, ``rtl``, ``slack``, ``clocks``, ``electrical``,
``power``, ``ir``, ``drc``, ``lvs``, ``gatesim`` (every bench run on the
synthesized and the final netlist) and ``faults`` (24 of 24); ``antenna``,
``rebuilt`` and ``levels`` had nothing to judge, and ``record`` wrote its 18
figures to ``runs/signoff.csv``. ``check-margins`` passed on its report, so
``make signoff`` did not run the sign-off ECO. The own checks on the final
database and netlist then passed (0 of 7 failed), and each failed on its bad
input (``own-checks-bad``, 0 of 7 failed).

.. list-table:: Slack of signoff-12 (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +21.2
     - +110.9
     - +160.2
     - +26.9
     - +18.6
     - +7.3
   * - mbist
     - +25.8
     - +248.0
     - +293.0
     - +26.9
     - +18.6
     - +10.1
   * - scan_shift
     - +475.8
     - +621.2
     - +696.9
     - +26.9
     - +18.6
     - +7.3

The worst setup path at SS in func is again the port path from ``res_ready``
to ``res_data[4]``; the worst hold path at FF is from
``mapper_map_v_wdata[53]`` to ``u_map_v0`` (``runs/paths_signoff12.rst``).

Run release-12 (``signoff run signoff/plt_search.toml --release -j 8``,
14:59 to 15:29, started when the own checks began) on route-12 ended
``SIGNOFF PASS`` with the release bars: 31 checks passed, ``record`` among
them (every figure within its tolerance of signoff-12's; 119 of its 120
figures equal signoff-12's, the other is the RTL simulation's time), and
``antenna``, ``rebuilt`` and ``levels`` had nothing to judge. ``signoff lock`` passes
on the release commit's tree. ``make docs`` from release-12 and route-12
wrote the IR drop report, the integration figures and the timing model
comparison (SS within 0.6 ps and FF within 0.4 ps of the block on 33 arcs).

Route-12 against route-10: synthesis, global placement, placement and the
spare stage wrote byte-identical files; the clock tree stage reported the
same repair and slack but wrote a database that differs, and the routes and
ECO rounds after it differ (detailed route DEFs differ in wire segments; ECO
round 1 added 152 cells against 146). The worst setup at SS moved from +16.2
to +21.2 ps and the worst hold at FF from +1.3 to +7.3 ps. Route-12 is the
release build; route-10 and route-11 stay in the record as the runs that
found the hold miss and proved the sign-off ECO.

7. Before and after
-------------------

Release 1.2 (route-8 and signoff-8; route-9 rebuilt it byte for byte) against
release 1.3's build route-12 (sign-off run signoff-12, the release run
release-12 and the own checks on route-12, which all pass):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, route-12
     - release 1.2
   * - core clock period
     - 1.000 ns
     - 1.111 ns
   * - setup at SS, func / mbist / scan_shift
     - +21.2 / +25.8 / +475.8 ps
     - +16.5 / +16.5 / +484.0
   * - setup at TT, func / mbist / scan_shift
     - +110.9 / +248.0 / +621.2 ps
     - +178.9 / +301.8 / +631.6
   * - setup at FF, func / mbist / scan_shift
     - +160.2 / +293.0 / +696.9 ps
     - +248.7 / +416.1 / +712.1
   * - hold at SS / TT / FF, func and scan_shift
     - +26.9 / +18.6 / +7.3 ps
     - +15.6 / +13.7 / +7.5
   * - hold at FF, mbist
     - +10.1 ps
     - +7.5
   * - core_clk insertion at SS
     - 250.2 to 332.9 ps (17.1 ps under 350)
     - 231.0 to 306.5
   * - register skew (sign-off; own script), port registers from the mean (SS)
     - 48.7 ps; 52.3 ps, 20.0 ps
     - 46.6, 11.4
   * - worst tree-pin slew, SS / TT / FF
     - 51.3 / 38.7 / 36.9 ps, none of 16,236 tree pins over 60 in any mode
     - 54.8 / 46.7 / 45.9
   * - slew and capacitance
     - no pin over; worst slew 318.8 ps of 320
     - no pin over; 310.8
   * - power at the peak workload, TT
     - 36.31 mW (clock 8.06, sequential 6.46, combinational 4.42, macros 17.37, leakage 0.27)
     - 32.58 mW (7.26, 5.86, 3.82, 15.63)
   * - static IR drop, VSS / VDD
     - 8.67 / 4.74 mV (1.24%, 0.68%)
     - 7.82 / 4.52 mV
   * - DRC, LVS
     - 0 markers in the 258 judged rules; 0 opens, 0 shorts of 103,295 nets
     - the same
   * - SLVT share of standard cells
     - 13.2%
     - 12.5%
   * - utilization, placed with spares; at sign-off
     - 52.50%; 53.98%
     - 52.21%; 53.51%
   * - cells after synthesis; placed instances at sign-off
     - 97,099; 102,901
     - 96,054; 100,338
   * - hold buffers; scan chains
     - 2,331; 16 chains of 14,168 flops
     - 1,814; 16 of 14,211
   * - spares
     - 71 clusters, 994 cells (0.91%)
     - 68 clusters, 952 cells (0.88%)
   * - throughput, 32x32 and 16x16
     - 1,883 and 518 cycles (1,883 and 518 ns)
     - 1,885 and 519 cycles (2,094 and 577 ns)

Hold buffers are the final DEF's instances named as such (308 at placement,
1,854 at global route, the rest in the ECO rounds). The scan chains hold 43
flops fewer than release 1.2's: the trellis change takes out 44 flops, and
``u_regs.table_mixed``, a spare flop off the chains in release 1.2, is now
synthesized and on a chain. Power: 36.31 mW is under release 1.1's cap scaled
by frequency (36.8 mW), so none of the 0.9 mW allowance is used; against
release 1.2 at 900 MHz the macros' estimates add 1.74 mW and the clock
network 0.80 mW.

The project's own checks on route-12's final database and netlist, with
signoff-12's report, as ``make signoff`` ran them: 0 of 7 failed (scan shift
through 16 chains of 14,168 flops; four-state reset of the RTL and the
netlist; the clock script at SS, TT and FF in every mode; SLVT 13.2%;
utilization 52.50% placed with the spares; power 8.06 and 36.31 mW against
8.67 and 37.7 mW; the release margins), and each of the seven failed on its
bad input.

Route-11's figures (release-11) are in section 5; they differ from route-12's
in the slack (setup at SS +16.2 ps, hold at FF +8.0 ps), insertion 250.5 to
332.7 ps, skew 48.3 ps, port registers 20.8 ps, tree slew 51.5 / 38.9 / 36.7
ps and 2,330 hold buffers; power and IR drop are the same to 0.01 mW and 0.01
mV.
