Integration notes
=================

``plt_search`` is one flat hard block, placed eight times on the encoder chip,
once per pipeline. This guide tells you how to place it, feed it, clock it and
bring it up. The ports and registers are defined in the interface
specification.

Every figure that a build measures is kept out of this guide, because the
release build will replace them. Three generated documents carry them, each
naming the sign-off run or build that made it:

- Integration figures: the pin table, the clock insertion delays, the port
  budgets, the scan chains and the clock gating.
- IR drop report: the peak workload, its power, the grid, the bumps and the
  static drop of each rail.
- Timing models against the block (in the run records): the hand-off timing
  models compared with the block's own timing.

Releases
--------

Release 2.1 is release 2.0's block with less power: register groups that
hold their value in most cycles have clock gates of their own, and the clock
tree places its repeaters past the macros. It is a drop-in for release 2.0.
What the chip sees change is the block's power, and with it the IR drop
report and the power that the chip's grid must carry, and the timing model,
whose clock insertion delays and port timing come from the new layout inside
the outline. What does not change is the outline, the pins and their
positions, layers and order, the bumps, the abstract (LEF), the ports, the
protocols, the register map, the port budgets, the clocks and the modes.
Release 2.1 is commit 56dc82d, signed off on build route-24, and is the part
to integrate. The generated figures named above are release 2.1's (sign-off
run signoff-24, build route-24). It is rebuilt by ``git checkout 56dc82d &&
make signoff`` beside its lock folder.

Release 2.0 is the 1.0 GHz block in a smaller outline than release 1.3, with
release 1.3's ports, protocols, register map, port budgets, clocks and modes,
and its pins on the same edges, on the same layers and in the same order along
each edge. Its outline, pin positions, grid inside the outline, abstract (LEF)
and timing model differ from release 1.3's, so it is not a drop-in for release
1.3, which stays the drop-in 1.0 GHz part in the larger outline. Release 2.0
is commit 8e40965, signed off on build route-21.

The older releases stay available and are rebuilt from their commits:

- Release 2.0, the 1.0 GHz grade in the 255.6 x 170.4 um outline:
  ``git checkout 8e40965 && make signoff`` (build route-21).
- Release 1.3, the 1.0 GHz grade in the 267 x 178 um outline: ``git checkout
  d906cf3 && make signoff`` (build route-12).
- Release 1.2, the 900 MHz grade in the same outline: ``git checkout 3cabae5
  && make signoff``.

Rebuild an older release in a checkout that has no lock folder beside it, so
that its own committed limits stand. ``signoff lock`` then reports that
nothing was compared, and sign-off's ``lock`` check has nothing to judge.
Beside the lock folder of release 2.1 their limits differ from the locked ones
(release 2.0's limits lack the power goal of 33.1 mW, release 1.3's die of
47,526 um2 is over the ceiling of 45,250 um2), so ``lock`` fails there.

Release 1.3 and release 1.2 share one outline, one pin placement and order,
one grid and one bump pattern, so either fits the same place in the chip's
floorplan. Between those two, only the timing model, the clock insertion
delays, the layout inside the outline and the power change. The port budgets
are the same in absolute time in every release (500 ps on samples, 555 ps on
side information and ``res_ready``, 445 ps on outputs), so at 1.0 GHz the chip
has 111 ps less of each cycle outside them than at 900 MHz. Sign-off's
``frozen`` check compares release 2.1's final layout with release 2.0's die,
core, pins, pin order and macro places (``signoff/release_2_0_outline.def``).

Outline and pins
----------------

The block is a 255.6 x 170.4 um rectangle (die area 43,554 um2), long side
east-west. Releases 1.2 and 1.3 are 267 x 178 um (47,526 um2). Samples enter
on the west edge, side information on the north edge, and results leave on
the east edge. The ring, clocks, resets and test controls are on the south
edge, with the two clock pins between the two south macro pairs.

Each edge's pin group keeps its place along the edge in proportion to the
edge's length: the sample and result pins lie from 3.8 to 80.4 um up the west
and east edges (4 to 84 um in release 1.3), the side information pins from
58.8 to 107.7 um along the north edge (61.4 to 112.5 um), and the south pins
from 150.8 to 189.9 um (157.5 to 198.4 um).

West and east pins are on M4 and M6, north and south pins on M5 and M7, and
the bits of a bus alternate between the two layers of their edge. The pin table
in Integration figures, section Pins, is generated from the hand-off abstract
and lists every pin by edge in its order along that edge, with its position and
layer. Signals use M1 to M7 only, so you can route over the block on M8 and M9
where its own grid leaves room.

Power
-----

The block has one supply pair, VDD and VSS, carried up to wide straps on M8 and
M9. It expects the package's power bumps on a 50 um pitch aligned to its
lower-left corner, VDD at (0, 0) and the rails alternating in both directions.
Each bump is a 16 um square pad that feeds its own rail's M9 straps under it.
These bumps are the only feeds that the block's IR analysis assumes. It has no
supply ring and no supply pins on lower layers, so you must place the bumps
exactly on this grid. The lattice holds 6 x 4 points in release 2.0's
outline as in release 1.3's, so the 24 bumps keep their positions and rails.
The column at x = 250 um lies 5.6 um from the east edge, and its pads are
clipped to the die. The IR drop report, sections Grid and Bumps, gives the
straps, the via arrays and the feed points of each bump.

The specification allows this level a static drop of 3% of 0.70 V, which is
21 mV, at 1.25 times the power of the peak workload. Static drop scales with
the current, so the sign-off limit at the workload's power is 2.4%. The IR drop
report, section Static drop, gives the drop of each rail at both powers and
where the worst drop lies. The level above adds its own drop from the bumps to
the supply, so the chip's budget must be shared between the levels.

Clocks and timing
-----------------

``core_clk`` runs at 1.000 ns (1.111 ns in the 900 MHz grade) and ``ring_clk``
at 10 ns, asynchronous to each other. Each clock enters on the south edge and reaches the registers through
the block's own tree, so the chip sees an insertion delay at every corner. The
specification caps it at 350 ps at SS, with at most 80 ps of skew and the port
registers within 50 ps of the mean arrival.

The chip must balance its tree to the mean arrival at the block's registers,
because the port budgets count from that mean. Integration figures, section
Clock insertion, gives the mean, the earliest and the latest arrival at the
registers and at the macros' clock pins at SS, TT and FF, and how far the port
registers lie from the mean.

The port budgets are those of the specification, as the sign-off limits state
them. Integration figures, section Port budgets, lists for each group of ports
the time that the chip may use outside the pin, the time left to the block and
the hold time, with the driver and load that the block is timed with. The
resets and the ring and core handshake are asynchronous and have no budget
against a clock.

The constraints are in ``constraints/``, one set per mode: ``func``,
``scan_shift`` (both clocks at 10 ns) and ``mbist``. Every exception there has
its reason written above it. The only exceptions are the bounds on the two
reset inputs and on the ring and core handshake, each a ``set_max_delay`` of
1.0 ns with the hold check cut. The constraints derate cells and nets by 5%
early and late, and the macros by 10%.

The timing models carry neither these derates nor the input drivers. If you
place the block by its models, apply your own derates and drivers to them.
Timing models against the block shows how far the models lie from the block's
own timing with and without them.

Bring-up
--------

1. Hold ``scan_mode``, ``scan_en`` and ``mbist_mode`` at 0.
2. Assert ``core_rst_n`` for at least 40 ns and ``ring_rst_n`` for at least
   30 ns. The core reset must last four ring periods so that the ring node
   sees it through its synchronizer.
3. Wait while the block clears its histogram tables after the core reset
   ends. The first side word or beat is taken at the 134th core clock edge
   after ``core_rst_n`` rises, or at the 135th where the release meets the
   synchronizer's first edge. ``side_ready`` and ``smp_ready`` rise when the
   clear is done.
4. Load the 128 words of the bin-cost table over the ring: write 0 to
   BINCOST_ADDR, then write BINCOST_DATA 128 times, since the address
   increments after each write. The reset does not clear the table.
5. Send each CU's side packet and samples, the header word first. Results come
   back in CU order.

Read ID (0x504C5401) over the ring to check the connection, and CONFIG for the
mapper width.

Memory BIST
-----------

BIST runs March C- on all twelve macros in parallel and destroys their
contents.

1. Assert ``core_rst_n``, set ``mbist_mode`` to 1 and release the reset.
   ``mbist_mode`` must change only while the core reset is asserted.
2. Write 1 to BIST_CONTROL.
3. Poll BIST_STATUS until its done bit is set.
4. Assert ``core_rst_n`` again, clear ``mbist_mode``, release the reset and
   load the bin-cost table again before the first CU.

=========== ========================================================
BIST_STATUS meaning
=========== ========================================================
[0]         done
[1]         failed
[13:2]      failing macros, from bit 2 up: ``u_smp_ram0``,
            ``u_smp_ram1``, ``u_map_h0``, ``u_map_h1``, ``u_map_v0``,
            ``u_map_v1``, ``u_bp_h``, ``u_bp_v``, ``u_hist_rf0``,
            ``u_hist_rf1``, ``u_pred_rf``, ``u_bincost_ram``
=========== ========================================================

In ``mbist`` mode ``side_ready`` and ``smp_ready`` stay low.

Scan test
---------

Set ``scan_mode`` while the core reset is asserted. In scan mode the reset
synchronizers' asynchronous reset is held off, so ``core_rst_n`` and
``ring_rst_n`` have no effect and the scan chains control the logic's reset.
The data ports and the ring are not used in scan mode, and what they do is
free. ``scan_en`` selects shift and is also the test enable of every clock
gate, so every gated register shifts. The 16 chains run from ``scan_in`` to
``scan_out``: chains 0 to 14 on ``core_clk`` and chain 15 on ``ring_clk``, both
at 10 ns in shift. Each ``scan_out`` pin is held low while ``scan_en`` is low.
The scan flops have only an inverted output, so a chain inverts at every stage.

To leave scan mode, assert both resets, clear ``scan_mode``, and hold each
reset for its minimum length after ``scan_mode`` falls. A scan shift leaves
every flop at random, so both domains must be reset.

Integration figures, section Scan chains, gives each chain's length and end
flops, and which flops are left off the chains and why. Section Clock gating
gives the share of registers behind clock gates.

Spare cells and metal-only changes
----------------------------------

The block carries clusters of spare cells for changes that keep the base
layers. Each cluster holds two scan flops of the design's own type
(``SDFHx1``), two each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``, one each of
``AO21x1``, ``OA21x2``, ``AND2x2``, ``XNOR2x2`` and ``BUFx4f``, all LVT, and a
``TIELOx1`` that holds every input of the cluster low. Outputs are open. The
spare flops are on no scan chain, and their clock, data, scan input and scan
enable pins are on the tie net. Spares are named ``spare_NNN_<cell>_<k>``, and
the tie cell and net ``spare_NNN_tie`` and ``spare_NNN_tie_net``.

The clusters stand on a 30 um grid over the core, and on a 15 um grid where
the register ring, its ring node, the schedule and the control registers of
the side and traceback units sit. Grid points on a macro or in the most
crowded tenth of the core's 10 um tiles are left out. Each release places
them on its own placement: 68 clusters in release 1.2, 71 in release 1.3 and
59 in release 2.0 and 65 in release 2.1 (910 cells, 0.99% of the
standard-cell area). The picture below shows release 2.1's 65 (build
route-24), none of them used:

.. image:: img/spares.png
   :alt: Spare clusters on the core, dense regions outlined in green, crowded
         tiles in orange

Release 1.2's change (STATUS bit 4) was made in metal only on release 1.1's
spares. That path runs at release 1.2's commit 3cabae5, where ``make
signoff`` builds the base from its own sources, makes the change on the base's
final database and signs off both, and ends with the change's bench run on the
base's RTL, which must fail. Its scripts and the change's files stay in the
tree, outside the build and CI of later commits:

- ``scripts/base_sources.py`` takes the change's RTL diff
  (``eco/status_mixed.diff``) out of the current RTL and checks each file
  against the base's hashes (``eco/base_sources.sha256``, release 1.1's RTL).
- ``scripts/eco_patch.py`` takes the cones of the registers that the change
  adds or that read an added register from the changed RTL's netlist and maps
  them onto the spare masters.
- ``flow/metal_eco.tcl`` puts each patch cell on the nearest free spare, gives
  an added register the RTL's name, and routes the touched nets again.
- ``eco/unscanned_registers.txt`` lists the registers that the change puts on
  spare flops, off the scan chains.

At this commit no make target runs them, and ``make signoff`` builds the
release fresh. A metal-only change on release 2.1's spares must first bring
this path back into the build, with the base's hashes of release 2.1's RTL,
and prove it on release 2.1's layout.

After release 1.2's change, these of release 1.2's spares were left free:

=========== ======== ===== ====
cell        total    used  left
=========== ======== ===== ====
``SDFHx1``  136      1     135
``NAND2x1`` 136      4     132
``NOR2x1``  136      5     131
``INVx1``   136      10    126
``AO21x1``  68       5     63
``OA21x2``  68       4     64
``AND2x2``  68       10    58
``XNOR2x2`` 68       0     68
``BUFx4f``  68       0     68
=========== ======== ===== ====

The change used the spares of ten clusters around the register ring (run
route-8, ``build/flow/reports/8_metal_eco_spares.txt`` lists each spare and
the net that it drives). The flops have only an inverted output, so a patch
that reads an added register needs an inverter or an inverting gate.

Hand-off views
--------------

``make handoff`` (and ``make``) copies the views of the final stage into
``build/handoff/`` under the names ``plt_search.*``:

============= ========================== ====================================================
view          files                      made by
============= ========================== ====================================================
layout        ``.gds``                   KLayout, streamed from the final DEF with the kit's
                                         cell layouts
abstract      ``.lef``                   OpenROAD's abstract writer, on the final database
netlists      ``.v``, ``.pg.v``          the final database, without and with supply pins,
                                         and without fill, decap and tap cells in the first
parasitics    ``.ss.spef``,              extraction of the final database with the kit's one RC
              ``.tt.spef``, ``.ff.spef`` set, so the three files are the same
constraints   ``.func.sdc``,             each mode as the final stage reads it, with the tree's
              ``.scan_shift.sdc``,       latencies resolved, written back by OpenROAD
              ``.mbist.sdc``
timing models ``.ss.lib``, ``.tt.lib``,  OpenSTA's model writer, each corner in an OpenROAD
              ``.ff.lib``                session of its own
database      ``.odb``, ``.def``         the final stage
============= ========================== ====================================================

Each timing model is written in a session with one corner loaded, from the
functional constraints without the ports' driving cells, since a model written
with several corners loaded took the slow corner's clock-to-output into the
fast one.

Estimates
---------

Some figures rest on views that the kit does not fully provide, and are
estimates until the memory compiler's views replace them:

- The macros' Liberty is typical only. The slow and fast views are the typical
  one, which the constraints derate by 10% instead of 5%, so every path
  through a macro is an estimate at SS and FF.
- The macros' Liberty carries no internal power or leakage. The power and the
  IR drop take the specification's estimate for each instance instead: at 900
  MHz 1.8 mW for a 256x128 RAM, 1.0 mW for a 128x64, and 0.6 mW for a 256x32 or
  64x64, 15.6 mW for the twelve; at 1.0 GHz the same scaled by frequency,
  2.000, 1.111 and 0.667 mW, 17.4 mW for the twelve.
- The macros are empty cells in the GDS, named as in their LEF:
  ``fakeram_256x128``, ``fakeram7_256x32``, ``fakeram7_128x64``,
  ``fakeregfile_128x64`` and ``fakeregfile_64x64``. You must replace them by
  the memory compiler's layouts, and the block's DRC and LVS hold only up to
  their LEF outlines and pins.

The README states which figures the present database supports.
