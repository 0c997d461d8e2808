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

Final database and hand-off
---------------------------

The final stage read the ECO's database, checked placement and antennas,
wrote the netlists, the LEF abstract and the SDC, and extracted the SPEF: its
own timing met setup at SS and hold at FF. The clock script (``make
own-checks``) measured on it, with extracted parasitics:

=========================== ========================== ==========================
figure                      SS                         FF
=========================== ========================== ==========================
``core_clk`` insertion      238.5 to 337.1 ps          170.0 to 250.6 ps
``core_clk`` skew           68.6 ps                    62.1 ps
port registers from mean    11.4 ps (301 registers)    9.0 ps
``ring_clk`` insertion      133.1 to 212.8 ps          86.7 to 144.1 ps
=========================== ========================== ==========================

Insertion is the latest late arrival at any sink (registers, clock gates and
macro clock pins), so the 350 ps limit is met by 13 ps. The scan shift
simulation passed through all 16 chains (14,146 flops) of the final netlist,
and the four-state reset simulation passed on the RTL and on the final
netlist. Both first failed to build, because the clock gate model held only
``ICGx1``; ``scripts/clock_gates.sv`` now models every ICG cell of the kit.
After the final stage renamed the result ports' nets (see signoff-1 below),
the netlist drives those ports by ``assign`` statements, which the scan check
refused; it now traces such a net under its port's name, and passed again
(92 s), as did its bad case. Every own check and every bad case passed on the
final database and netlist (``make own-checks own-checks-bad``, the scan
check and its bad case run again after that change).
Standard cells, taps and macros fill 56.0% of the core after the tree and
hold repair (52.1% when placed), and 11.0% of the cells are SLVT.

The GDS streams in 15 to 20 s with every kit cell as an instance and the
five RAM masters as empty cells. ``doc/img/routed.png`` is the final stage's
picture, scaled by ``make picture``.

Sign-off
--------

Run signoff-1 (``signoff run signoff/plt_search.toml -j 10 --record``) judged
the final database of this run in every mode at every corner, in 29 minutes,
and ended ``SIGNOFF FAIL``: 21 checks passed; rtl, routing, power, ir,
parasitics, clocks and electrical failed. What it found:

- **parasitics, power, ir.** 63 nets had no or partial parasitics, and the
  power run stopped::

      error run: the parasitics do not fit the layout (pin res_data[13]:8 not found)

  The result ports' nets are named ``res_data[i]`` like the registers that
  drive them, so the SPEF's internal nodes of those nets (``res_data[13]:8``)
  were read as pins of the registers. The final stage now renames each net
  that bears an instance's name (63 nets); run signoff-2 judges that database.
- **routing.** Only the pending row of the first run's DRT-0255 failed,
  because nothing fails under it any more: the row is removed.
- **clocks.** Clock-pin slew at TT reached 118.6 ps on 52 of 14,153 pins
  against 60 ps, worst at ``request_data[2]/CLK`` on ``ring_clk``. Arrival,
  skew and port-register items passed (port skew 44.6 ps by sign-off's
  measure).
- **electrical.** 12 pins over the 320 ps slew limit, up to 358 ps at the
  scan enable pins of clock gate copies in ``u_traceback``: the copies made
  at the tree stage joined the scan enable's buffer tree, built before them.
- **rtl.** 396 RTL registers have no match in the final netlist (synthesis
  merged or renamed them; ``mapper_map_v_wdata`` and ``mapper_map_h_wdata``
  account for 256), 261 registers differ in the proof's free state and 120
  are undecided. ``equiv`` proved the final netlist equal to the synthesized
  one, and ``gatesim`` passed every bench run on both netlists. Not diagnosed
  further.

Slack at signoff-1, in ps (worst of func, scan_shift and mbist):

======= ========================= ==================
corner  setup                     hold
======= ========================= ==================
SS      +17.2 (func, mbist)       +30.5
TT      +139.3 (func)             +20.7
FF      +196.2 (func)             +9.7
======= ========================= ==================

Setup in scan_shift is +588 ps at SS.

Run signoff-2 judged the final database with the renamed nets
(``signoff run signoff/plt_search.toml -j 12 --record --out build/signoff2``,
23 minutes) and ended ``SIGNOFF OPEN``: 25 checks passed, and rtl, clocks and
electrical failed with the same figures as in signoff-1, each under its row in
``signoff/pending``. Its figures are in ``runs/signoff.csv``. Parasitics,
slack, power and IR drop now pass; slack is as in the table above.

Power and IR drop
~~~~~~~~~~~~~~~~~

The workload is the bench's sustained 32x32 run (``test=workload``), counted
over its peak window from the third result to the last, 24,641 to 35,110 ns
(10,469 ns, as the bench prints it in ``peak_from_ns`` and ``peak_to_ns``),
with activity from a simulation without cell delays. At the typical corner:

=================================== ==========
figure                              mW
=================================== ==========
total                               37.93
macros (estimates, below)           15.63
clock network                       12.38
sequential                          5.80
combinational                       4.12
leakage                             0.27
=================================== ==========

The macros' power is the specification's estimate at 900 MHz, added to each
instance, with the kit's own Liberty internal power removed (DR-7): 1.8 mW for
each of the six 256x128 RAMs, 1.0 mW for the bin-cost RAM and each of the two
history register files, 0.6 mW for each of the two bit-plane RAMs and the
predictor register file, 15.6 mW in all. Sign-off read 15.63 mW.

The static drop, at the workload's power and with the 24 bumps' feed points
(163 on VDD and 168 on VSS, on the M9 straps under each 16 um pad) as the only
sources, is 1.28% (8.97 mV) against the 2.4% limit. A sign-off of the first
back-end run's routed database, run before this one, had stopped on the feed
points: ``scripts/power_sources.py`` placed them on straps
laid from the core's corner, VDD first, while pdngen lays M8 and M9 from the
die's origin on a 0.32 um grid, VSS first, and ends each M9 strap at its net's
last M8 strap::

    error drop/VDD: power.sources: ['M9', 2.88, 1.08] lies on no wire of VDD

The script now lays the straps as pdngen does, checked against the M8 and M9
shapes of the placed database at 264 x 176 and 267 x 178 um.
