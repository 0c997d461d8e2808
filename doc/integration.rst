Integration notes
=================

``plt_search`` is one flat hard block, placed eight times on the encoder chip,
once per pipeline. This page lists what you need to place it, connect it and
bring it up. The ports and registers are defined in the interface
specification.

Outline and pins
----------------

The block is a 267 x 178 um rectangle (die area 47,526 um2), long side
east-west. Samples enter on
the west edge, side information on the north edge, and results leave on the
east edge. The ring, clocks, resets and test controls are on the south edge,
with the two clock pins in its middle third. West and east pins are on M4 and
M6, north and south pins on M5 and M7. Signals use M1 to M7 only, so you can
route over the block on M8 and M9 where its own grid leaves room.

Power
-----

The block has one supply pair, VDD and VSS, carried up to wide straps on M8 and
M9. It expects the package's power bumps on a 50 um pitch aligned to its
lower-left corner, VDD at (0, 0) and the rails alternating in both directions,
each bump feeding its own rail's M9 straps within a 16 um square. These bumps
are the only feeds that the block's IR analysis assumes. The drop limit of the
specification (3% of 0.70 V at 1.25 times peak-workload power) belongs to this
level alone. A level above adds its own drop, so the chip's budget must be
shared out between the levels.

Clocks and timing
-----------------

``core_clk`` runs at 1.111 ns and ``ring_clk`` at 10 ns, asynchronous to each
other. The port budgets of the specification count from the mean clock
arrival at the block's registers. The insertion delay of ``core_clk`` must be
balanced with the pipeline's other blocks on the same clock, which is why the
specification caps it at 350 ps. Timing through the macros rests on their
typical-only Liberty, so those figures are estimates.

The constraints are in ``constraints/``, one set per mode: ``func``,
``scan_shift`` (both clocks at 10 ns) and ``mbist``. Every exception there has
its reason written above it. The only exceptions are the bounds on the two
reset inputs and on the ring/core handshake, each a ``set_max_delay`` of
1.0 ns with the hold check cut.

Bring-up
--------

1. Hold ``scan_mode``, ``scan_en`` and ``mbist_mode`` at 0.
2. Assert ``core_rst_n`` for at least 40 ns and ``ring_rst_n`` for at least
   30 ns. After the core reset the block clears its histogram tables for 128
   cycles before it takes input.
3. Load the 128 words of the bin-cost table through BINCOST_ADDR and
   BINCOST_DATA over the ring. The reset does not clear the table.
4. Send each CU's side packet and samples. Results come back in CU order.

For memory BIST, assert the core reset, set ``mbist_mode``, release the reset,
write BIST_CONTROL and poll BIST_STATUS. Then assert the core reset again,
clear ``mbist_mode`` and load the bin-cost table again, because BIST destroys
every macro's contents.

Hand-off views
--------------

``make handoff`` (and ``make``) writes the GDS, the LEF abstract, a timing
model for the slow and the fast corner, the netlists with and without supply
pins, the SPEF and the SDC of the functional mode into ``build/handoff/``,
under the names ``plt_search.*``. Each timing model is written in an OpenROAD
session of its own with one corner loaded, from an SDC without the ports'
driving cells, since a model written with several corners loaded took the slow
corner's clock-to-output into the fast one. The macros in the GDS are empty
cells with their LEF's name, to be replaced by the memory compiler's layouts.
The README states which figures the present database supports.
