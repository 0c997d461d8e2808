Release 2.0: area recovery in a compact outline
===============================================

Release 2.0 is the 1.0 GHz block with at least 10% less standard-cell area
than release 1.3 (14,652.4 um2 at sign-off, so at most 13,187 um2), in the
smaller outline that the recovered area takes at 52% placed utilization. The
function, the ports and their order along each edge, the register map, the
twelve macros, ``MAP_WIDTH`` = 32 and the 1.000 ns period stay. This record
holds the analysis that gives each change its reason, the changes with their
savings at synthesis and at placement, and the cause and fix of the flow's
run-to-run differences. Times are in ps at SS with the constraints of release
1.3.

1. Where the area is
--------------------

``scripts/area_dump.tcl`` writes the instances (and, for the synthesized and
the final database, the nets) of each stage database of route-12, and
``scripts/area_report.py`` attributes every standard cell by kind, by the stage
that first holds it and by unit. A register belongs to the unit in its name,
or to the unit whose output drives the top-level net it is named after. Every
other cell is shared out among the registers, macros and output ports that its
outputs reach first. The report is `area_route12.rst <area_route12.rst>`_;
its main lines follow. It was made so, with one dump for each stage database
from ``2_floorplan.odb`` (the synthesized netlist with taps) to
``9_final.odb``::

    AREA_ODB=<build>/flow/9_final.odb AREA_DUMP=dumps/9_final.txt openroad -no_init -exit scripts/area_dump.tcl
    python3 scripts/area_report.py --rtl rtl --title "..." --out runs/area_route12.rst \
        --stage synthesis=dumps/2_floorplan.txt --stage scan=dumps/3_scan.txt ... --stage ECO=dumps/9_final.txt

.. list-table:: Standard-cell area of route-12 by stage (um2)
   :header-rows: 1

   * - database after
     - flip-flops
     - clock gates
     - logic
     - buffers and inverters
     - total
   * - synthesis
     - 4,133.8
     - 34.6
     - 7,600.0
     - 890.6
     - 12,659.1
   * - scan (flops swapped to SDFHx1)
     - 5,166.6
     - 34.6
     - 7,600.0
     - 890.6
     - 13,692.0
   * - placement
     - 5,166.6
     - 34.6
     - 7,601.6
     - 1,022.3
     - 13,834.0
   * - spares
     - 5,218.4
     - 34.6
     - 7,657.5
     - 1,036.8
     - 13,959.2
   * - clock trees
     - 5,218.4
     - 409.7
     - 7,658.3
     - 1,158.0
     - 14,456.3
   * - global route (hold repair)
     - 5,218.4
     - 409.7
     - 7,661.3
     - 1,338.4
     - 14,639.7
   * - final (after the ECO rounds)
     - 5,218.4
     - 409.7
     - 7,661.3
     - 1,351.2
     - 14,652.4

Synthesis builds 86% of the final area, and the scan swap then adds 1,033
um2 (14,168 flops at 0.073 um2 each). What the flow adds after the scan
stage is 960 um2: 1,206 clock gate copies (369 um2, one gate for every 16
registers), 1,104 clock tree buffers (122 um2), 2,331 hold buffers (170 um2),
1,092 buffers of the scan enable tree (127 um2), the spares (125 um2) and the
placement and global route repairs. The setup margin of 25 ps resizes about
1,000 cells in each of the clock tree and global route repairs, but 1,621 of
the resized cells only change their threshold voltage, and the resized cells
gain 15.8 um2 up to global route.

.. list-table:: Standard-cell area of route-12 by unit (um2, final database)
   :header-rows: 1

   * - unit
     - synthesized
     - final
     - of which flops
     - share
   * - ``u_mapper``
     - 3,740.8
     - 4,163.8
     - 1,394.9
     - 28.4%
   * - ``u_traceback``
     - 3,365.0
     - 3,727.4
     - 1,126.3
     - 25.4%
   * - ``u_lane_h``, ``u_lane_v``
     - 3,189.6
     - 3,556.9
     - 1,036.0
     - 24.3%
   * - ``u_side``
     - 991.0
     - 1,347.1
     - 1,007.5
     - 9.2%
   * - ``u_select``
     - 721.7
     - 815.9
     - 368.1
     - 5.6%
   * - the rest
     - 650.9
     - 1,041.3
     - 285.6
     - 7.1%

The largest register groups, each with the logic that reaches it first, are
the two context records' palettes in ``u_side`` (1,860 flops, 708 um2), the
emit unit's second quantizers (``u_traceback.w2_levels``, 653 um2 with 5,579
cells), the two lanes' add-compare-select (``path``, 605 and 624 um2), the
escape flag map (1,024 flops, 601 um2), the mapper's first SAD stage
(``partial_sum`` and ``partial_carry``, 1,084 um2), the mapper's copy of the
palette (930 flops, 552 um2) and the emit unit's entry queue (480 flops, 547
um2).

By cell family, logic is mostly XNOR2 (1,474 um2), AO21 (735), MAJ (680),
AND2 (597), NAND2 (574), OA211 (551) and AOI21 (468). The flow's list of cells
that are not used bars every cell of the kit below unit drive (``*xp*`` and
``*x1p*``): NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5, XNOR2xp5, MAJIxp5,
AOI22xp5 and the rest of the inverting gates, whose areas are 18 to 37% below
those of the x1 cells that synthesis takes instead.

Candidates
~~~~~~~~~~

The intervals at the peak workload are 1,883 cycles at 32x32 (417 below
2,300) and 518 at 16x16 (132 below 650), and two CUs are in flight, so a stage
of about ``N`` cycles that runs at half its rate adds about ``N/2`` to the
interval. Each candidate was worked out from the specification's stage table
before it was built.

.. list-table::
   :header-rows: 1

   * - candidate
     - area it answers
     - interval at 32x32
     - taken
   * - store the 32x32 escape levels that stage C computes and stop stage F
       from quantizing again
     - ``w2_levels`` and its six quantizers, 653 um2
     - unchanged, F still reads two escapes a cycle
     - yes
   * - halve the mapper's rate (width 16), or share one lane between both
       scans
     - mapper columns, a lane
     - C or D doubles: about 2,395 (the width-16 run gave 2,446 and 651)
     - no
   * - three quantizers in stage F instead of six
     - half of ``w2_levels``
     - all-escape 32x32 about 2,456
     - no
   * - keep the escape flags in the losing map half
     - 1,024 flops, 601 um2
     - a vertical winner needs four map reads a raster group, so F's
       all-escape part grows from 512 to 1,024 cycles
     - no
   * - feed the columns from the record and drop the mapper's palette copy
     - 930 flops, 339 um2
     - unchanged, but the record's select and the columns take 830 and 906
       ps of the period at placement, so the path needs two cycles and a
       multicycle exception
     - no
   * - keep the lanes' survivor escape lines in a macro
     - 2 x 128 flops
     - none of the twelve macros can be read inside the one-cycle loop
     - no

Synthesis recipe
~~~~~~~~~~~~~~~~

Each recipe was synthesized from release 1.3's RTL (``make synth`` in a
folder of its own, with ``DONT_USE_CELLS`` and ``ABC_SCRIPT`` on the command
line) and compared with release 1.3's netlist.

.. list-table::
   :header-rows: 1

   * - recipe
     - cells
     - area (um2)
     - change
   * - release 1.3: ``*xp*`` and ``*x1p*`` barred, the platform's delay script
     - 97,111
     - 12,659.1
     -
   * - the platform's area script
     - 102,198
     - 12,894.4
     - +1.9%
   * - ``*xp*`` and ``*x1p*`` free, delay script
     - 93,407
     - 10,591.2
     - -16.3%
   * - free, area script
     - 104,315
     - 10,765.8
     - -15.0%
   * - free, delay script sizing to 1,000 ps (``upsize`` and ``dnsize -D 1000``)
     - 93,407
     - 10,580.5
     - -16.4%

ABC's delay script maps for delay and then sizes gates against the design's
own critical delay, which is 1,223 ps in release 1.3's mapping and 1,370 ps
with the small cells free, so a delay target of 1,000 ps changes almost
nothing. Freeing the small cells was then placed in release 1.3's outline
(run place-20, below).

2. Changes, judged at synthesis and at placement
------------------------------------------------

Each change was placed in release 1.3's outline by the flow's own placement
stage (``make spares`` in a folder of its own), which repairs setup with the
25 ps margin at SS and hold at FF with ideal clocks. The bar is the one of
release 1.3: placed setup at SS of at least +10 ps with no failing endpoint.

.. list-table:: Placed in release 1.3's outline
   :header-rows: 1

   * - run
     - change
     - synthesized (um2)
     - placed, before spares (um2)
     - setup at SS
     - hold at FF
     - SLVT
   * - route-12
     - release 1.3
     - 12,659.1
     - 13,834.0
     - +25.6 ps
     - +9.7 ps
     - 9.2%
   * - place-20
     - the kit's cells below unit drive freed
     - 10,591.2
     - 12,197.6
     - +26.1 ps
     - +8.9 ps
     - 11.7%
   * - place-21
     - and the 32x32 escape levels stored in stage C
     - 10,142.0
     - 11,579.6
     - +27.9 ps
     - +9.9 ps
     - 12.6%

The small cells answer the logic rows of the analysis. They cost drive: the
global placement's worst setup before repair fell from -45.8 to -166.3 ps
(total -0.64 to -23.5 ns) in place-20, and its repair buffered 989 nets where
release 1.3's buffered 147, but the placement stage still closed with its
margin, and the saving at placement is 1,636 um2 (11.8%). Run cts-20 and
grt-20 took place-20 on through the clock tree and the global route: 0 setup
and hold violations after each, no overflow on any layer (M2 at 38.7% of its
resource), and 1,060 hold buffers at global route against release 1.3's
1,854, since the hold repair can now take the kit's HB delay cells.

Storing the 32x32 escape levels answers ``w2_levels``. Stage C already
assembled the levels of each raster word of four samples for 8x8 and 16x16,
where they go to the horizontal map half. For 32x32 it now writes the same
word over the samples in the sample half (``rtl/plt_mapper.sv``), in slot 2
of the next tile row, and the mapper issues sample reads only in a row's last
slot, so no write meets a read. Each word is read once, before its levels
exist. A simulation assertion stops the bench if a level write and a sample
read ever fall in the same cycle; with the write moved one result later, the
bench stops on it in the ``ring`` run. Stage F reads the levels as it reads
them for 16x16, and its six quantizers, ``w2_levels`` and the QP register are
gone (``rtl/plt_traceback.sv``). The synthesized area fell by 590.6 um2 (to
12,068.5 um2 with release 1.3's recipe) and 449 um2 with the new one, and the
flops by 173. The locked bench passes all eleven runs (15 items) with the
intervals unchanged: 1,883 cycles at 32x32 for the workload and for all
escapes, 518 at 16x16. Coverage is 99.89% of lines and 99.88% of branches;
the mutant check caught 28 of 30 and 18 of 20 in control logic, and the four
survivors are the ones that `runs/mutants.rst <mutants.rst>`_ judges. The
four-state reset simulation of the RTL passes.

By unit at placement (place-21, `area_route12.rst <area_route12.rst>`_ for
release 1.3's placement):

.. list-table:: Standard-cell area at placement with spares (um2)
   :header-rows: 1

   * - unit
     - route-12
     - place-21
   * - ``u_mapper``
     - 3,740.8 synthesized
     - 3,496.4
   * - ``u_traceback``
     - 3,365.0 synthesized
     - 2,372.7
   * - ``u_lane_h``, ``u_lane_v``
     - 3,189.6 synthesized
     - 3,031.2
   * - ``u_side``
     - 991.0 synthesized
     - 1,198.0
   * - all standard cells
     - 13,959.2
     - 11,713.6

The RTL was frozen for release 2.0 at commit b56dcd0, with these two changes
over release 1.3.

3. Outline, floorplan and grid
------------------------------

Place-21 holds 11,713.6 um2 of standard cells with the spares (76 clusters,
1,064 cells, 1.16%), 189.4 um2 of taps and 10,286.1 um2 of macros. At 52.0%
and 3:2, with the core 1.08 um inside the die on whole sites and rows and the
taps scaled with the rows, that gives a die of 255.6 x 170.4 um (43,554 um2,
core 253.42 x 168.21 um, 52.02% with place-21's cells). Release 1.3's die was
267 x 178 um (47,526 um2), so the die shrinks by 8.4%.

The macros keep release 1.3's arrangement along the data flow: the sample
pair by the west ports, the horizontal and vertical map pairs under the
mapper and the lanes, the histogram pair, the predictor, the bin-cost table
and the back-pointer pair along the north edge. Each pair's first macro and
each single macro moved to its release 1.3 position scaled by 255.6/267 on
the site grid, and each pair's second macro stays abutted. The channels
between the south pairs are 52.6 um (mapper, escape unit) and 46.1 um (lanes)
wide, against 56.5 and 49.6 um, and the gap between the south row and the
north macros is 42.0 um high, against 49.6 um. The pin groups keep their
edges, layers and order, with their spans scaled to the new edges (west and
east from 3.8 to 80.4 um, north from 58.8 to 107.7 um, south from 150.8 to
189.9 um, the clock pins at 170.4 to 172.3 um between the map pairs). The
floorplan check passes its outline, macro, halo, pin and blockage items on
the new floorplan; its utilization and scan chain items are judged on the
placed database.

Route-20's global route of the new floorplan has no overflow on any layer.
A smaller die leaves the macros 24.1% of the core against 22.1%, and the
signal layers carry a little more of their resource: M2 42.6% (release 1.3
43.4%), M3 36.6% (36.2%), M4 20.7% (18.6%), M5 8.6% (5.2%) and M6 21.8%
(15.6%), with 868,611 um of wire against 899,955 um. The
congestion map (``make congestion-map``, which routes the database globally
again with the flow's layers and adjustment) is hottest along the top edge of
the horizontal map pair, where the mapper's write buses and the lanes' read
buses meet, and above the west end of the vertical pair. The floorplan
answers it with the channels that the pins and halos keep free and with M5
and M6, which carry twice their release 1.3 share, so no cell density limit
or blockage was added.

.. image:: ../doc/img/congestion.png
   :alt: Routing congestion of route-20 after global routing, the macros
         solid, the hottest cells along the top of the map pairs

The grid keeps its layers, widths and pitches, and ``pdngen`` lays it on the
new core. ``scripts/power_sources.py`` wrote the bumps again from the new die:
the 50 um lattice from the lower-left corner still holds 6 x 4 points, so the
24 bumps stay at release 1.3's positions. The column at x = 250 um now lies
5.6 um from the east edge, so its pads feed only the straps inside the die,
and the feed points fall from 163 to 145 on VDD.

4. The flow repeats
-------------------

Route-10 and route-12 wrote byte-identical databases up to the spare stage
and different ones from the clock tree stage on. The clock tree stage was run
again six times on route-12's ``5_3_spares.odb`` with the commit of release
1.3, two at a time and under other load, once without address randomization
(``setarch -R``) and once with 5 kB more environment. All six wrote the same
``6_cts.odb``, which differs from route-12's own in 4.5 million bytes. Written
as DEF, the two are identical: the same cells, masters, places and nets.
Their difference is in the database ids. Four of the new cells
(``rebuffer10498`` to ``rebuffer10500`` and a ``split`` buffer) have each
other's ids, and the nets follow.

The clock tree stage first takes out the buffers that the scan chains' new
order leaves without loads (``scan_order: ... 8 unloaded buffers taken out``),
and the database gives the ids of destroyed cells to the next cells that are
created. ``flow/scan_order.tcl`` took those nets in the order of
``lsort -unique`` on their handles, which are the objects' addresses. Reading
``5_3_spares.odb`` six times and sorting every net's handle gave six different
orders. So the order in which the eight buffers were destroyed, and with it
the ids of the clock tree's and the repairs' new cells, changed with the
process's address layout. The global router visits nets in id order: route-10
and route-12 have the same global route guides per net, but in a different
order within 53,000 of the nets, and detailed routing, which reads them in
that order, then differs.

``flow/scan_order.tcl`` now takes the released nets in the order of their
ids. With that change the stage wrote the same ``6_cts.odb`` twice on the same
input (one run with the larger environment), which differs from the earlier
runs only in ids, as expected. No other step of the flow sorts database
handles.

On the release build route-20, the clock tree stage was run a second time on
route-20's own ``5_3_spares.odb`` with the release commit 021515e, in a
folder of its own and while route-20's global route ran (run cts-r9). It
wrote a ``6_cts.odb`` byte-identical to route-20's (SHA-256 3b979380...).
Route-20's synthesized netlist is also byte-identical to place-21's, and its
floorplan database to the floorplan trial's of section 3, both on the same
inputs. Detailed routing was run a second time on route-20's
``7_1_global_route.odb`` with the release commit at its pinned 10 threads
(run drt-r1, 2,164 s against route-20's 2,149 s): the same violation count
in every pass (31,763, 4,280, 3,042, then 0), and a ``7_2_route.odb`` and
``7_2_route.def`` byte-identical to route-20's.

Route-21 (section 6), a clean build of a later commit from an empty build
folder, wrote a synthesized netlist and floorplan, scan, grid and global
placement databases byte-identical to route-20's; its placement differs, as
the slew margin of commit 2f8132c acts there.

The release build's clock tree stage was run a second time on route-21's
own ``5_3_spares.odb`` with the release commit 8e40965, in a checkout and
build folder of its own (run cts-r10, 405 s against route-21's 400 s, while
release-21 ran). Its ``6_cts.odb`` is not byte-identical to route-21's: 5,713
of its 53,375,157 bytes differ, in nine places. Written as DEF, the two are
identical, and so are the stage's log messages and the text dumps that
``scripts/db_dump.tcl`` writes of both databases (199,053 lines: every
instance's and net's id and name, every net's pins in order with its type
and flags, every instance's master, place, orientation, status and pin ids,
and the ports, groups, blockages, modules and rows). The same dump of
route-20's clock tree database differs from route-21's in 8,444 lines, so
the dump does tell two different trees apart. The first differing bytes lie
in a table of small integers just ahead of the block's port names, which the
dump does not reach; what the table holds and why it differs was not
found.
Global routing from cts-r10's database (run grt-r10) printed the same log
messages and wrote SPEF files byte-identical to route-21's at both corners,
and a database that differs from route-21's in 4,063 bytes with an
identical dump (201,957 lines). Detailed routing on grt-r10's database at
the pinned 10 threads (run drt-r2, 2,157 s against route-21's 2,162 s) gave
the same violation count in every pass (31,335, 4,653, 3,157, 107, 8, then
0) and a ``7_2_route.def`` byte-identical to route-21's; its database
differs in 4,074 bytes, as the global route's did. So the release build's clock tree stage repeats in every
object, connection and place that the dumps show, and the global and
detailed routes after it repeat in their parasitics and DEF, but the
databases do not repeat byte for byte; the run-to-run difference of route-10
and route-12 (cell ids, and with them the global route guides' order and
the detailed route) is gone.

5. Run route-20: the first build of release 2.0
-----------------------------------------------

Route-20 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a
clean clone of commit 021515e with an empty build folder, on 2026-12-27 from
17:20. The stages to the hand-off views took 2 hours 7 minutes (synthesis 170
s, global placement 489 s, placement 89 s, spares 10 s, clock trees 401 s,
global route 418 s, detailed route 2,149 s, ECO round 1 163 + 995 + 1,034 s,
round 2 156 + 1,046 s, final, GDS, models and SDC 8 minutes), against 3 hours
6 minutes for route-12. Detailed routing ended with 0 violations after 31,763
in its first pass (route-12: 28,266). ECO round 1's route stopped on
DRT-1231 at ``u_side.g_record[0].g_palette[16].color[16]/SI``, a scan input
that the ECO had not touched, and the retry that routes that pin's net again
routed clean. Setup at SS after detailed routing was +7.8 ps on the flow's
own extraction (``u_traceback.w2_data[49]``); round 1 resized 4 cells to +25.1
ps and added 38 hold buffers, and round 2 added one cell.

Sign-off run signoff-20 (inside route-20, 19:27 to 19:49) ended ``SIGNOFF
FAIL``: 29 checks passed, ``lock``, ``frozen`` (``pin_order`` and ``ports``, 0
changes against release 1.3), ``equiv``, ``rtl``, ``slack``, ``clocks``,
``drc``, ``lvs``, ``power``, ``ir``, ``gatesim``, ``faults`` and all five
goals among them (cell area 12,361.0 um2 against at most 13,187; die area
43,554 um2 against at most 45,250; the three intervals 1,883, 518 and 1,883
cycles). ``electrical`` failed on one pin::

    fail slew/func/SS: 1 pins over; worst u_traceback.w2_data[32]/D 0.339 ns (at most 0.32)

``check-margins`` passed (setup at SS +25.1 ps in func and mbist, hold at FF
+10.1 ps), so ``make signoff`` did not take its sign-off ECO, which it took
only on a missed margin. The own checks failed 1 of 7: scan shift through
all 16 chains (13,995 flops), the four-state reset, SLVT (16.5%),
utilization (52.09% placed with the spares), power (clock network 7.82 mW,
block 34.88 mW) and the margins passed, and the clock script failed on the
ring clock::

    check_clocks: FAIL func ss ring_clk: 1 of 84 tree pins over the 60 ps clock slew at SS, ring_clk_repeater_13/A at 66.5 ps

``make signoff`` therefore exited with status 1, and release 2.0 is not
signed off on route-20.

Causes:

- The slew miss is a data pin in the emit unit, driven by one of the small
  cells, at 339 ps at SS in sign-off's extraction (325 ps even at FF). The
  flow's last repair works on its own extraction, and nothing checks the
  final database against sign-off's slew before sign-off. ``make signoff``
  now takes the sign-off ECO, which repairs with the sign-off run's
  parasitics, whenever the first sign-off run fails (commit 4047b1b), not
  only on a missed margin.
- In the smaller die some of the ring clock's sinks lie more than 60 um
  (``CTS_REPEATER_REACH_UM``) from the ``ring_clk`` pin, so the clock script
  put a repeater chain on the ring clock, which release 1.3's build did not
  need. Its first repeater (``BUFx16f``) stands 48 um from the pin, and the
  port's driving cell in the constraints (``BUFx2``) drives that wire and the
  repeater's input at 66.5 ps at SS. No repair touches clock nets after the
  clock tree stage. The fix belongs in the clock tree stage: the first
  repeater behind a clock port must stand close enough to the port, or be
  small enough, for the port's driving cell. It is not made yet.

Both misses are single pins, and every other target holds on route-20 with
margin. The sign-off ECO was then run by hand on route-20's build with
signoff-20's parasitics (run route-20b, ``make signoff-eco``). Its repair
found the slew violation (``RSZ-0034 Found 1 slew violations``) and changed
nothing: ``u_traceback.w2_data[32]`` stands at x = 235.5 um by the result
pins, and its D pin is driven over 140 um by ``place10793``, a ``BUFx10`` at
x = 96.7 um that the global placement's repair inserted, and a routed net
with no room for a repeater on its own path is beyond the ECO's
``repair_design``. The run was stopped before its route, so route-20's final
database is unchanged.

Fixes for the next build, committed after 021515e:

- Every design repair (placement, global route, ECO) keeps a slew margin of
  15% of the limit (``SLEW_MARGIN_PCT``), so a net like this one gets its
  repeater at placement, where the estimate put it under 320 ps.
- The clock script places the first repeater behind a clock port at most 10
  um from the port (``CTS_PORT_REACH_UM``).
- ``make signoff`` takes the sign-off ECO whenever the first sign-off run
  fails.

Run grt-22 took the first two through placement, the clock trees and the
global route, from route-20's global placement with commit 2f8132c. On the
global route parasitics, where route-20's own global route already showed
both misses (80.9 ps at the ring clock's first repeater, 314.8 ps at
``u_traceback.w2_data[32]/D``), grt-22 gives 33.8 and 222.5 ps. The first
repeater now stands 7 um from the ``ring_clk`` pin. Placed setup at SS is
+27.0 ps (route-20: +23.9 ps), the global route has no overflow and no setup
or hold violation, and the margin costs 3.9 um2 at placement and 8.5 um2 at
global route (11,750.4 and 12,364.6 um2 against 11,746.5 and 12,356.1). None
of the three fixes has yet run through a whole build, so release 2.0's
sign-off waits for the next clean ``make signoff``.

.. image:: ../doc/img/routed_route20.png
   :alt: Route-20's final layout, 255.6 x 170.4 um, the sample, horizontal map
         and vertical map pairs along the south edge

6. Run route-21: release 2.0
----------------------------

Route-21 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a
clean clone of commit 8e40965 (the fixes of section 5 on top of the frozen
outline) with an empty build folder, on 2026-12-27 from 21:31 to 23:43, and
it exited with status 0. The stages to the hand-off views took 1 hour 42
minutes (synthesis 152 s, global placement 523 s, placement 89 s, spares 9
s, clock trees 400 s, global route 466 s, detailed route 2,162 s, ECO round 1
166 + 484 + 1,060 s, round 2 112 s, final 147 s, GDS, models and SDC 5
minutes). The synthesized netlist and the global placement are route-20's
(same RTL and settings; the area dumps of both stages are equal), so the
fixes act from the placement's repair on.

- Placement: the slew margin added 39 repair buffers (418 against 379) for
  3.9 um2 (11,750.4 um2 with the spares, against 11,746.5); the utilization
  check gives 52.09% as before.
- Clock trees: the ring clock's first repeater (``ring_clk_repeater_13``,
  ``BUFx16f``) stands 9.2 um from the ``ring_clk`` pin (route-20: 48 um),
  and the ring clock's worst tree-pin slew is 31.2 ps at SS (route-20: 66.5
  ps).
- Global route: no overflow; 1,004 hold buffers (233 came from placement).
- Detailed route: 31,335 violations in the first pass, 0 at the end.
- ECO round 1, on the flow's own extraction (setup +19.7 ps, hold -0.1 ps,
  36 slew, capacitance or fanout violations with the margin, 23 of them
  slew): 31 buffers on 20 nets, 3 cells resized, 2 swapped in threshold
  voltage, 30 hold buffers. Its route stopped on
  DRT-1231 at ``u_mapper.palette[511]/SE`` and
  ``u_traceback.entry[6][18]/SE``, two scan enables that the ECO had not
  touched; the retry that routes those two nets again routed clean in 1,060
  s. Round 2 found setup +26.9 ps, hold +9.1 ps and no slew, capacitance or
  fanout violation, and copied the database through.

Sign-off run signoff-21 (inside route-21, 23:13 to 23:35) ended ``SIGNOFF
PASS``: 30 checks passed, with antenna (the kit has no antenna rules),
rebuilt and levels not applicable, and the record written to
``runs/signoff.csv``. ``frozen`` kept ``pin_order`` and ``ports`` against
release 1.3 (0 changes); the five goals passed: standard-cell area 12,370
um2 (at most 13,187), die area 43,554 um2 (at most 45,250), and the
intervals 1,883 (workload 32x32), 1,883 (all escape) and 518 cycles (16x16).
``electrical`` found no pin over a limit (worst slew 309.8 ps at SS against
320, worst capacitance 16.4 fF against 23.0). ``check-margins`` passed, so
``make signoff`` took no sign-off ECO. The own checks passed 7 of 7 (scan
shift through 16 chains of 13,995 flops, four-state reset, the clock script
in every mode at SS, TT and FF, SLVT 16.4%, utilization 52.09%, power
7.822 and 34.859 mW, margins), and each of the seven bad inputs failed its
check.

The release bars passed on the same build: ``signoff run
signoff/plt_search.toml --release -j 8`` (run release-21, 23:35 to 00:02)
ended ``SIGNOFF PASS`` with 31 checks passed, ``record`` among them with
every figure within its tolerance of signoff-21's, and antenna, rebuilt and
levels not applicable. ``signoff lock`` passes. ``make docs`` from
release-21 and route-21 wrote the IR drop report (at 1.25 times the
workload's power 11.07 mV on VSS and 6.76 mV on VDD, against 21 mV; 24
bumps), the integration figures and the timing models against the block
(the models within 0.6 ps of the block at SS and 0.5 ps at FF on all 33
arcs).

The worst setup and hold paths at SS and FF are in
`paths_signoff21.rst <paths_signoff21.rst>`_, the area by unit, kind and
stage in `area_route21.rst <area_route21.rst>`_ (dumps of route-21's stage
databases with ``scripts/area_dump.tcl``, report by
``scripts/area_report.py``), and the hand-off views' timing models against
the block in `model_compare.rst <model_compare.rst>`_.

.. image:: ../doc/img/routed.png
   :alt: Route-21's final layout, 255.6 x 170.4 um, the sample, horizontal map
         and vertical map pairs along the south edge

7. Before and after
-------------------

Release 1.3 is route-12 with signoff-12 and the own checks on it; release
2.0 is route-21 with signoff-21 and the own checks on it. Route-20's
figures are in section 5.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0 (route-21)
   * - standard-cell area at sign-off
     - 14,652.4 um2
     - 12,370.1 um2 (-15.6%)
   * - die
     - 267 x 178 um, 47,526 um2
     - 255.6 x 170.4 um, 43,554 um2 (-8.4%)
   * - utilization, placed with spares; at sign-off
     - 52.50%; 53.98%
     - 52.09%; 53.55%
   * - cells after synthesis; standard cells at sign-off
     - 97,099; 102,901
     - 88,840; 96,632
   * - flops on the scan chains
     - 16 chains, 14,168
     - 16 chains, 13,995
   * - hold buffers
     - 2,331 (169.9 um2)
     - 1,267 (233 placement, 1,004 global route, 30 ECO)
   * - clock gate copies; clock tree buffers
     - 1,206; 1,104
     - 1,152; 949
   * - spares
     - 71 clusters, 994 cells, 0.91%
     - 59 clusters, 826 cells, 0.89%
   * - setup at SS, func / mbist / scan_shift
     - +21.2 / +25.8 / +475.8 ps
     - +26.9 / +26.9 / +785.1 ps
   * - setup at TT, func / mbist
     - +110.9 / +248.0 ps
     - +153.1 / +203.2 ps
   * - setup at FF, func / mbist
     - +160.2 / +293.0 ps
     - +203.5 / +261.7 ps
   * - hold at SS / TT / FF, every mode
     - +26.9 / +18.6 / +7.3 ps
     - +12.6 / +12.9 / +9.1 ps
   * - core_clk insertion at SS (own script)
     - 250.2 to 332.9 ps
     - 224.8 to 317.7 ps (32.3 ps under 350)
   * - register skew at SS (sign-off; own script)
     - 48.7; 52.3 ps
     - 56.0; 61.1 ps
   * - port registers from the mean at SS (sign-off; own script)
     - 20.0 ps
     - 17.1; 18.3 ps
   * - worst tree-pin slew at SS / TT / FF, core clock
     - 51.3 / 38.7 / 36.9 ps
     - 53.3 / 42.2 / 40.8 ps
   * - worst tree-pin slew at SS / TT / FF, ring clock
     - 34.1 ps at SS
     - 31.2 / 23.3 / 19.5 ps
   * - data slew; capacitance
     - no pin over 320 ps (worst 318.8 ps)
     - no pin over (worst 309.8 ps at SS; 16.4 fF of 23.0)
   * - SLVT share of cells
     - 13.2%
     - 16.4%
   * - power at the peak workload, TT
     - 36.31 mW
     - 34.86 mW (-1.45 mW)
   * - clock network; sequential; combinational; macros; leakage
     - 8.06; 6.46; 4.42; 17.37; 0.27 mW
     - 7.82; 6.37; 3.31; 17.36; 0.22 mW
   * - static IR drop at the workload's power, VSS / VDD
     - 8.67 / 4.74 mV
     - 8.86 / 5.41 mV (1.27%, 0.77%), 24 bumps
   * - static IR drop at 1.25 times the power, VSS / VDD
     - 10.84 / 5.93 mV
     - 11.07 / 6.76 mV (limit 21 mV)
   * - DRC; LVS; router
     - 0 markers in 258 rules; clean; 0
     - 0 markers in 258 rules (94 of 468 windows; 63,744 markers in the 17
       stock-broken rules); 0 of 97,182 nets open, 0 shorts; 0
   * - intervals, workload 32x32 / all escape / 16x16
     - 1,883 / 1,883 / 518 cycles
     - 1,883 / 1,883 / 518 cycles

By unit, from `area_route12.rst <area_route12.rst>`_ and
`area_route21.rst <area_route21.rst>`_ (final databases):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.3 (um2)
     - release 2.0 (um2)
     - change
   * - ``u_mapper``
     - 4,163.8
     - 3,651.2
     - -12.3%
   * - ``u_traceback``
     - 3,727.4
     - 2,527.1
     - -32.2%
   * - ``u_lane_h`` and ``u_lane_v``
     - 3,556.9
     - 3,167.7
     - -10.9%
   * - ``u_side``
     - 1,347.1
     - 1,295.7
     - -3.8%
   * - ``u_select``
     - 815.9
     - 736.4
     - -9.7%
   * - the rest (memory wrappers, control, BIST, spares)
     - 1,041.3
     - 992.0
     - -4.7%
   * - all standard cells
     - 14,652.4
     - 12,370.1
     - -15.6%
