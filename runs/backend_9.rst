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
its main lines follow.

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

On the release build route-20, the clock tree stage was run a second time on
route-20's own ``5_3_spares.odb`` with the release commit 021515e, in a
folder of its own and while route-20's global route ran (run cts-r9). It
wrote a ``6_cts.odb`` byte-identical to route-20's (SHA-256 3b979380...).
Route-20's synthesized netlist is also byte-identical to place-21's, and its
floorplan database to the floorplan trial's of section 3, both on the same
inputs.
