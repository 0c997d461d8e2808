Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. Each finding below gives the failing case,
its severity, the fix that the specification carries, and the test or run that
covers it. Bench runs are named by their plusargs (``test=workload`` and so
on). A finding whose covering run has not yet passed on the current design is
marked open in the last column.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Back-to-back 32x32 CUs with side information sent early. A later CU's
       predictor, QP and lambda overwrite those of a CU still in its emit
       stage, so its updated predictor and escape levels come from the wrong
       CU.
     - Each CU has its own context record in the half of its predictor, held
       from selection to the end of emit. Emit has priority on the
       predictor's read port.
     - ``test=mixed`` (consecutive CUs of different QP, lambda and predictor,
       side information sent as early as it is taken)
   * - DR-2
     - serious
     - 8x8 horizontal scan: the survivor escapes position 2 and takes
       copy-above at position 13. The decoder codes position 13 as an escape,
       but the lane priced it as an index.
     - Each state keeps its survivor's escape decisions for the last line. The
       registered bit selects between two precomputed copy-above costs ahead of
       the adder.
     - ``test=mixed`` (directed 8x8 case), and every checked CU of the model
   * - DR-3
     - serious
     - ``MAP_WIDTH`` = 16, back-to-back 16x16 CUs with 31 colors hold the
       sample half for 680 cycles against a 650-cycle target.
     - For CUs up to 16x16, stage C writes the escape levels into unused words
       of the horizontal map half and releases the sample half at its end.
       The case still fails at width 16 (648 to 691 cycles sustained). The
       block is built at ``MAP_WIDTH`` = 32, which closes it.
     - mapper-width record (``runs/map_width.rst``), 16x16 intervals at
       widths 32 and 16, and ``test=cu16`` (``bench_cu16_interval_cycles``)
       at width 32
   * - DR-4
     - serious
     - A unit idle at reset (clock gate closed) gets no clock edge while the
       reset is asserted and leaves reset with stale state.
     - Every clock gate's enable is ORed with its domain's reset.
     - gate-level runs from random and all-ones starts (sign-off gate
       simulation), the four-state reset simulation
   * - DR-5
     - serious
     - A ring reset during a register write leaves the core's synchronizer
       showing the request while address and data clear, and a short core reset
       can fall between two ring edges, so an open request is replayed.
     - The crossing's data registers have no reset. Each side waits for the
       other's handshake signal to be low after its reset. The core reset is
       synchronized into the ring node, which answers with an error during it,
       and lasts at least four ring periods.
     - ``test=reset_ring`` (reset in each cycle of a transfer),
       ``test=reset_core``
   * - DR-6
     - serious
     - ``core_rst_n`` falls while ``smp_valid`` and ``smp_ready`` are both 1,
       and ``smp_ready`` stays 1 at the next edge, so the sender counts a beat
       that the block drops. The ring had no ready signal.
     - Every ready and valid output is forced low by its domain's reset, taken
       from the same flop that resets the logic. The ring has
       ``ring_in_ready`` and ``ring_out_ready``.
     - ``test=reset_core``, ``test=reset_both``
   * - DR-7
     - serious
     - The kit's fakeram Liberty already charges 1.345 pJ per clock edge, and
       sign-off adds the stated macro power on top, so macro power reads 35 to
       52 mW instead of 15.6 mW.
     - Sign-off reads run-time copies of the macros' Liberty without internal
       power, built by make outside the repository.
     - sign-off ``power`` check on the routed databases of runs route-2,
       route-3, route-4, route-6, route-7, route-8 and route-9
       (``macro_power_mw``: 15.6 mW, runs signoff-2, signoff-3, signoff-4,
       signoff-6, signoff-7, signoff-8-base, signoff-8, signoff-9-base and
       signoff-9)
   * - DR-8
     - serious
     - Internal flops at 290 ps mean arrival and the east result registers at
       355 ps: skew is within 80 ps, but the port registers lie 65 ps from the
       mean, beyond sign-off's 55 ps window.
     - Port registers are kept within 50 ps of the mean arrival at SS and FF.
     - sign-off's ``clocks`` check on the final database of runs route-8
       and route-9 (byte-identical): port registers within 11.4 ps (SS) and
       8.6 ps (FF) of the mean arrival, every port-register item passing
       (signoff-8 and signoff-9); 12.4 ps and
       8.9 ps in signoff-7, 11.0 ps and
       9.5 ps in signoff-6, 7.8 ps and 8.9 ps in signoff-4, 26.7 ps and
       21.9 ps in signoff-3
   * - DR-9
     - serious, not changed
     - The size ceiling lets synthesis pass up to 150,000 cells against an
       estimate of 50,000.
     - None. The limit is a ceiling on the synthesized netlist. The placed
       count is steered to 50,000 by ``MAP_WIDTH`` and reported against the
       estimate.
     - first synthesis and placed counts in the runs table
   * - DR-10
     - minor
     - A 32x32 CU mapped in raster order writes each vertical-map word four
       times, 32 cycles apart, and the macros have no write mask.
     - Stage C maps in 4x4 tiles through a 16-result tile buffer, so both
       maps are written in whole words.
     - ``test=workload`` (``bench_cu32_interval_cycles``)
   * - DR-11
     - minor
     - Traceback runs backwards and emit forwards, so storing the path in a
       single-port macro needs a second access, and an all-escape CU with the
       vertical scan winning overran the emit budget.
     - Traceback writes the traced states into the losing scan's map half.
       Emit reads four positions a cycle and two escapes' levels a cycle,
       which stage C has written over the samples of a 32x32 CU.
     - ``test=escape32``
   * - DR-12
     - minor
     - After a march test the bin-cost table holds the last background, and the
       next CU's costs are wrong.
     - ``mbist_mode`` changes only in core reset, the data ports hold ready low
       in ``mbist`` mode, and the table is loaded again after BIST.
     - ``test=mbist`` (ends with a checked CU)
   * - DR-13
     - minor
     - The macro pairs need 37.5 um with halos against 33 um drawn, and the
       clock trunk ended inside a map macro.
     - Bands redrawn from the LEF sizes, and the trunk ends above the macro
       row.
     - the floorplan check in CI (macro legality, halos, pin sides)
   * - DR-14
     - serious
     - After a copy-above position whose above sample was coded as index 1, a
       sample whose nearest index is 1 is coded as a new index run. That index
       is removed from the code, so a coded 1 decodes as escape.
     - The index that the run flag would continue is removed from the
       alphabet. After a copy-above position it is the above sample's index
       value, chosen by the survivor's escape bit, and coding it is illegal.
     - ``test=mixed`` (directed 8x8 case), model unit tests
   * - DR-15
     - serious
     - Back-to-back 16x16 CUs release the sample half early, so a third CU
       enters stage A while two CUs hold both context records, and its header
       overwrites the record of a CU still in stages D to F.
     - The record belongs to the predictor half, from its first write to the
       end of F. The next CU's header waits in a stage A register until that
       half is free.
     - ``test=mixed`` (three small CUs of different size, QP and lambda in
       flight), ``test=cu16``
   * - DR-16
     - serious
     - An asynchronously asserted reset drives ready or valid low inside a
       neighbour's setup window, and can catch the bin-cost table's inputs in
       mid-access.
     - Two ordinary flops follow each reset synchronizer, and both the logic
       reset and the port gating come from the last one, so assertion is
       aligned to the clock and timed as an ordinary path.
     - bench assertion that the port handshake outputs change only at clock
       edges (``test=reset_core``), the setup check on the reset flops'
       paths at sign-off

Speed grade findings (1.0 GHz)
------------------------------

The plan for the 1.0 GHz speed grade (release 1.3) was reviewed against the
requirements, the locked limits and release 1.2's records for budget and limit
faults. The last column names the run that covers each finding; a finding
whose run has not passed on release 1.3's build is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SG-1
     - serious
     - The SDC moves to 1.000 ns while ``design.json`` keeps ``core_clk`` at
       1.111 ns: sign-off then simulates the bench, the gate-level runs and
       the power workload at 1.111 ns, and an SDC left at 1.111 ns would pass.
     - ``design.json`` sets ``period_ns`` and ``target_ns`` of ``core_clk`` to
       1.000, so sign-off holds the SDC to the grade's period and simulates
       at it.
     - sign-off figure ``period_ns`` = 1.0 and the ``sdc`` check passing in
       signoff-12 and the release run release-12 on the release build
       route-12 (and in signoff-10 and release-11), whose bench, gate-level
       and power runs ran ``core_clk`` at 1 ns
   * - SG-2
     - serious
     - Release 1.2 timed at 1.0 GHz gives about 34.5 mW with 900 MHz macro
       estimates, over the power check's 33.1 mW, while looser caps than
       release 1.1's scaled by frequency had no reason.
     - The locked limits carry the macro estimates scaled to 1.0 GHz; the
       power check holds the clock network to 8.67 mW (7.8 x 1.111) and the
       block to 37.7 mW (33.1 x 1.111 = 36.8, plus 0.9 mW for the registers
       and sizing that the speed needs).
     - ``check-power`` on the release build route-12 with signoff-12's
       report (8.06 and 36.31 mW: pass), and ``check-power-bad``, which fails
       on release 1.0.1's clock power and on a written case over the total
       (both bad inputs failed the check, as ``make signoff`` ran them)
   * - SG-3
     - serious
     - A change accepted at -50 ps placed lands near -50 ps routed: routed
       setup followed placed setup within about 10 ps in the records, and the
       propagated tree cost the worst path 27 ps.
     - Placed setup at SS at least +10 ps with ideal clocks and no failing
       endpoint, after the placement stage's repair, before the first routed
       run.
     - runs place-4, place-5 and place-6 in ``runs/backend_8.rst``: place-6,
       on the changed RTL, +25.6 ps with no failing endpoint
   * - SG-4
     - serious
     - ``[frozen]`` keeps release 1.2's base database and ``base_layers``: a
       fresh build has no base, and deleting the entry leaves pins, pin order,
       outline and ports unchecked.
     - ``[frozen]`` starts from release 1.2's die area, rows, macros and
       pins, written as a DEF by ``scripts/frozen_start.py`` from route-9's
       final DEF (sign-off reads no start without a cell), and keeps
       ``pins``, ``pin_order``, ``outline`` and ``ports``.
     - sign-off ``frozen`` passing 4 of 4 (0 changes) in signoff-12 and the
       release run release-12 on the release build route-12 (and in
       signoff-10 and release-11), and 4 of 4 against release 1.2's own
       build
   * - SG-5
     - serious
     - Sign-off adds the 900 MHz macro estimates at any period, 1.74 mW (11%)
       low at 1.0 GHz, so the IR figure and report would carry 900 MHz macro
       current.
     - As SG-2: the limits carry the estimates scaled to 1.0 GHz.
     - sign-off ``power`` and ``ir`` in the release run release-12 on
       route-12: macros 17.37 mW of 36.31 mW, the estimates at 1.0 GHz; IR
       drop 8.67 mV on VSS; the IR report generated from release-12

Compact outline findings (release 2.0)
--------------------------------------

The plan for release 2.0 (area recovery at 1.0 GHz in a smaller outline) was
reviewed against the requirements, the locked limits, release 1.3's records
and the specification's stage table for budget, limit and mode-change faults.
The last column names the run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CO-1
     - serious
     - A 45,250 um2 die has a 44,292 um2 core, and the utilization check
       passes up to 54.0%, which leaves 13,631 um2 for standard cells: only
       3.7% below release 1.3, so that build meets the die-area goal without
       the recovery.
     - A locked goal holds sign-off's ``cell_area_um2`` to at most 13,187
       um2 (release 1.3's 14,652.4 um2 less 10%), and the die is sized at
       52.0%, not at the tolerance's edge.
     - the die of 255.6 x 170.4 um, sized at 52.0% from place-21
       (``runs/backend_9.rst``, section 3); on release 2.0's build route-21,
       sign-off's goals passed in signoff-21 and release-21
       (``cell_area_um2`` 12,370, ``die_area_um2`` 43,554) and the
       utilization check gave 52.09%
   * - CO-2
     - serious
     - Two CUs are in flight, so halving the rate of stage A, C or D adds
       about N/2 to the interval, 512 cycles at 32x32 and 128 at 16x16,
       against 417 and 132 of headroom (the width-16 run gave 2,446 and 651).
     - Each candidate's interval is worked out from the stage table before it
       is built, and the three sustained runs are measured on each RTL change.
     - the candidate table in ``runs/backend_9.rst``, section 1, and the
       bench on the frozen RTL: 1,883, 1,883 and 518 cycles
   * - CO-3
     - serious
     - Three quantizers in stage F instead of six add E/2 = 512 cycles to F at
       32x32, about 2,456 cycles for an all-escape CU, while the workload run
       and the other goals still pass.
     - A locked goal holds ``bench_escape32_interval_cycles`` to at most
       2,300 cycles, and all three sustained runs are named.
     - the bench on the frozen RTL (all-escape 1,883 cycles) and the goal
       passing in signoff-21 and release-21 on release 2.0's build route-21
       (1,883)
   * - CO-4
     - serious
     - Each older release's limits differ from the new lock (a period of
       1.111 ns or a 47,526 um2 die), so rebuilding it beside the lock folder
       fails ``lock``, and copying the new limits in fails its own outline or
       period.
     - The rebuild commands rebuild an older release in a checkout with no
       lock folder beside it, where its own committed limits stand, and say
       what ``lock`` then reports.
     - the README's section Rebuilding a release; ``signoff lock`` in a
       checkout of d906cf3 with no lock folder beside it reports that
       nothing was compared, and the run's ``lock`` check is not applicable;
       beside release 2.0's lock folder the same checkout fails ``lock`` on
       its limits file
   * - CO-5
     - serious
     - In a 260.4 x 173.6 um die the 50 um bump lattice still holds 24 bumps
       at release 1.3's offsets from the lower-left corner. The count falls
       only below 250 um of width (about 23% recovery), so a plan that
       announced a new bump count would send the package's bump map to be
       redone for nothing.
     - The bump count and positions come from the generator, and the
       integration notes say whether they changed.
     - ``scripts/power_sources.py`` on the 255.6 x 170.4 um die: 24 bumps at
       release 1.3's positions (145 VDD and 168 VSS feed points); the
       integration notes, section Outline and pins

Power recovery findings (release 2.1)
-------------------------------------

The plan for release 2.1 (at least 10% less standard-cell power at the peak
workload, a drop-in for release 2.0) was reviewed against the requirements,
the locked limits and the records of releases 2.0 and 1.1 for budget, limit
and mode-change faults. The last column names the run that covers each
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - PR-1
     - serious
     - If three attempts miss 33.1 mW and the goal is listed as pending,
       sign-off ends ``SIGNOFF OPEN``, ``--release`` fails because nothing may
       be open, and a done-when of ``SIGNOFF PASS`` with ``--release``
       passing can never be met.
     - The fallback has its own done-when: ``SIGNOFF OPEN`` with the one row
       ``plt_search:goals:power_mw``, every own check and ``lock`` passing, no
       ``--release`` claim, and the README saying that release 2.1 is not
       signed off while release 2.0 stays the signed-off part.
     - the first attempt met the goal at the clock tree stage (run pwr-3) and
       at sign-off (signoff-22, and signoff-24 of the release build), so the
       fallback was not used and
       ``signoff/pending`` stays empty
   * - PR-2
     - serious
     - A new gate's enable that shows +10 ps at placement with ideal clocks
       misses by some 80 ps once the gate's copies, their enable tree and the
       gate's earlier clock exist, against +26.9 ps of slack in release 2.0.
     - New enables are timed at placement with the measured cost taken off,
       and the chosen set is accepted at the clock tree stage with
       propagated clocks, gating checks included, at +10 ps or more.
     - ``make gate-enables`` on pwr-3: the new enables' worst slack with
       ideal clocks at placement and with propagated clocks after the clock
       tree stage, and the stage's setup of +25.1 ps with no failing
       endpoint; sign-off ``slack`` in signoff-22 and signoff-24
   * - PR-3
     - serious
     - Sign-off's power check needs routed nets, and the clock power script
       needs an activity that names every gate copy, so a change's power
       cannot be measured at placement, and a placed figure overstates each
       gate's saving.
     - Changes are judged at the clock tree stage with a gate-level run of
       the workload's peak window on the trial's own netlist
       (``scripts/gate_activity.py``), read by the clock power script with the
       stage's parasitic estimates.
     - runs pwr-1 to pwr-3 in ``runs/backend_10.rst``, section 2, against
       release 2.0's own clock tree database judged the same way
   * - PR-4
     - serious
     - A functional bench cannot see a clock gate enable stuck at one, and an
       extra bench does not count in sign-off's ``mutants`` at a release.
     - Sign-off's ``mutants`` replaces such a mutant as proved when nothing
       uses the extra loads, the in-block load conditions stay so that none
       does, and the record gives each new gate's enable share on the
       release's activity. Mutants ran with the locked bench alone before the
       freeze. The design is not changed to remove a survivor.
     - sign-off ``mutants`` on the frozen RTL (the four survivors of release
       2.0, none in the new lines) and in signoff-22 and signoff-24; the
       enable shares in
       ``runs/backend_10.rst``, section 5
   * - PR-5
     - serious
     - Pricing a gate copy at its clock pin's internal power alone (about
       1.0 uW) leaves out the switching of the pin's load on the tree, about
       as much again, and moves the break-even hold share from about 10% to
       about 4%, so gates that lose power would pass.
     - Both parts are taken on route-21's tree at 1.0 GHz and the break-even
       derived from them before any gate is added.
     - ``runs/power_route21.rst``, section Cost of a clock gate copy: 3.02 uW
       a copy against 1.62 uW a register, break-even above 0.117 of all
       cycles for 16 registers; ``runs/backend_10.rst``, section 1
