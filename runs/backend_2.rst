Back end, second run
====================

This run took the design from synthesis to a routed database and GDS in
``build/flow`` with the committed flow (``make signoff``), on the outline
fixed for the RTL freeze. Slack is in the functional mode with the memory BIST
select free, as ``read_constraints`` reads it, at SS for setup and FF for hold.
Clock arrivals are midway between early and late over the register and macro
clock pins, as the flow's reports print them, unless stated otherwise.

Floorplan and placement
-----------------------

The macros now stand on the M4 tracks instead of the rows. ``flow/macros.tcl``
moves each macro, after placing it flush with its edge, by the offset that puts
its pins' centres on the M4 tracks (12 nm plus a multiple of 48 nm): 24 nm up
for the six 256x128 RAMs on the south edge, 12 to 42 nm down for the others.
The floorplan check counts every macro pin off its layer's tracks, and found
none::

    check_floorplan: ok   u_bincost_ram.u_macro has its signal pins on the tracks of their layers (0 off them)

The outline is 267 x 178 um (3:2, long side east-west; die area 47,526 um2,
core 264.8 x 175.8 um). The previous placement (place-3, 270 x 180 um) filled
50.7% of the core; scaled to 52% that gives 267 x 178 um. On it the placed
design fills 52.1%::

    check_floorplan: ok   utilization 52.1% of 46547 um2 (102863 cells and taps, 12 macros), 52.1% with 0.0 points of repair to come, is within 2.0 of 52.0%

Placement (RTL 61b1172) met setup at SS by 9.7 ps and hold at FF with ideal
clocks, with 102,875 instances (96,380 cells and 6,495 taps), 9.1% of them
SLVT. A tie cell now stands beside each load (196 TIEHI and 5 TIELO): the
first routed database had one TIEHI cell driving the macros' mask pins and the
reset synchronizers' RESETN pins across the die, at 1 ns of slew.

Clock tree
----------

The first tree (run cts-1) reached the registers at 430 to 468 ps at SS
(late arrivals up to 503 ps) against the 350 ps limit. Its latest path, read
with ``report_checks -format full_clock_expanded``, ran through the trunk
(119 ps), five levels of the builder's tree from the trunk's tap (each
BUFx12f driving two of the next, 26 to 34 ps a level), a leaf buffer, five
balancing buffers, a clock gate and two levels below the gate. Each change
below was judged on the clock arrivals after the tree, with clock wires
estimated on M5:

====== ======================================================= ============ ============
tree   change                                                  arrival (ps) spread (ps)
====== ======================================================= ============ ============
cts-1  builder's tree, gates split to 64 registers, LVT        430 to 468   39
a      every clock cell in SLVT (place-3)                      365 to 417   52
b      a, gates split to 24 registers (place-3)                374 to 405   31
c      a, gates split to 16 and driving them, 267 x 178 um     371 to 414   44
e      c, builder's clusters of 30 within 80 um                426 to 561   134
f      c, groups within 20 um, own tree of 10 loads a buffer   318 to 393   74
f3     f, a chain for each sink, second pass on the first's    298 to 335   37
       target
cts-2  f3, macros on buffers of their own                      289 to 328   40
cts-3  cts-2, balanced to 10 ps below the latest               278 to 320   42
====== ======================================================= ============ ============

Trees a and b ran on the placement of place-3 (270 x 180 um), the others on
that of this run. What each finding changed:

- The builder's tree halves the load at each level, so it needed seven levels
  from the tap. ``flow/cts.tcl`` now builds the tree below the trunk itself
  (``build_tree``, ten loads to a BUFx16f), in three levels.
- With the builder's balancing off, the flow delays early sinks with chains of
  buffers. A chain shared by the sinks of a net drove groups spread over the
  net's area and came out up to 76 ps longer than estimated, and the second
  pass then raised every other sink to that: the latest arrival went from
  329 ps to 405 ps (tree f). Each sink now has its own chain, placed on it, and
  the second pass keeps the first pass's target.
- A clock gate copy whose registers spread over 80 um beside the sample RAMs
  drove 33 fF at 147 ps of slew. Gate copies now hold at most 16 registers
  within 20 um, 1,403 gates in all.
- The macros' clock pins, hung on the nearest leaves, arrived last (359 ps
  late arrival). Each now has a BUFx16f of its own fed from the level above
  the leaves.

Run cts-3 is the committed setting. Its arrivals at SS are 278 to 320 ps (mean
288 ps, spread 42 ps, furthest from the mean 32 ps), and at FF 196 to 227 ps.
``ring_clk`` arrives at 207 to 229 ps at SS.

Setup after the tree read -47.4 ps: the reset-qualified enable of the 1,403
clock gates (DR-4) is one net of 151 loads behind a CKINVDCx20, at 1.7 ns of
slew into the gates' ENA pins. The tree stage repairs timing without an
electrical repair, so the global-route stage's ``repair_design`` mends it.

Routing
-------

============================ ========================= =========================
figure                       global route              detailed route
============================ ========================= =========================
run time                     656 s                     53 min, 10 threads
setup WNS / TNS at SS (ps)   +0.5 after repair         -8.6 / -14.3 (extracted)
hold at FF (ps)              -4.6, TNS -14.9           -10.2, TNS -38.2 (extracted)
overflow or DRC              0, 22% usage              0 after 7 passes
antenna violations                                     0
instances                    121,596                   285,684 with fill
peak memory                                            41.6 GB
============================ ========================= =========================

Global routing had no overflow in its first pass (45% usage on M2, 35% on M3,
under 21% above). Before repair it read -275 ps of setup: the clock gates'
reset-qualified enable, as after the tree, which ``repair_design`` buffered.
Setup repair then met setup with 49 buffers. The router's detailed passes left
28,179, 3,318, 1,801, 55, 8, 8 and 0 violations.

Hold at global route is repaired with a 20 ps margin on the global routes'
parasitics, written as SPEF and read back, with placement estimates as the
source for new nets (``flow/route.tcl``). With the global routes as the source,
OpenROAD routed the design again for each hold buffer (the stack read
``RepairHold::makeHoldDelay`` into ``GlobalRouter::updateDirtyRoutes``), and
the repair of 10,034 endpoints had not finished after 35 minutes. The SPEF
route inserted 10,080 hold buffers (2.9% of the cell area) in a few minutes.
The clock skew at FF grows from 31 ps after the tree to 51 ps on the global
routes, which is what the hold buffers cover.

ECO
---

The ECO stage extracted the routed database in a session of its own, found
setup -8.6 ps, hold -10.2 ps and 45 slew, capacitance or fanout violations,
and repaired them with 9 buffers from ``repair_design``, one resized cell and
57 hold buffers (281 s). It destroyed the wires of the 130 nets on new, resized
or moved cells and routed them again in a session without timing views: the
router's passes left 421, 17, 18, 1, 1 and 0 violations in 32 minutes, with no
antenna violation.
