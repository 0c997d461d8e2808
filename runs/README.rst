Runs
====

Each row is a run of the flow that decided something. Slack is the worst at SS
(setup) or FF (hold) in the functional mode, in ps, with ideal clocks before the
clock tree and propagated clocks after it. Cells are standard cells without
taps and fill. A record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - die (um)
     - record
   * - synth-1
     - c1f9c50
     - synthesis
     -
     -
     -
     -
     -
     - 94,924 (87,776 logic)
     -
     - ``map_width.rst``
   * - place-1
     - 756769b
     - placement
     - -1.8
     - -4.6
     - met
     - not run
     - not run
     - 97,409
     - 273 x 182
     - ``place_1.rst``
   * - place-2
     - working tree between aad5921 and b028fbc
     - placement
     - +7.8
     - 0
     - +9.6
     - not run
     - not run
     - 95,595
     - 264 x 176
     - ``place_1.rst`` (its last section)
   * - cts-1
     - a 264 x 176 um placement, b1d3948
     - clock tree
     - met
     - 0
     - met
     - not run
     - not run
     -
     - 264 x 176
     - ``backend_1.rst``
   * - route-1
     - cts-1's database, cbf16d1
     - global route, detailed route stopped
     - -1.9
     -
     - met
     - 0
     - not reached
     -
     - 264 x 176
     - ``backend_1.rst``
   * - place-3
     - b028fbc, die of 10a1382
     - placement
     - +12.2
     - 0
     - +9.4
     - not run
     - not run
     - 95,224
     - 270 x 180
     - ``place_1.rst`` (its last section)
   * - cts-2
     - 8e2584f
     - clock tree
     - -1.2
     - -6.0
     - met
     - not run
     - not run
     - 106,393
     - 267 x 178
     - ``backend_2.rst``
   * - cts-3
     - 084dca7
     - clock tree
     - -47.4
     - -1,210
     - met
     - not run
     - not run
     - 104,856
     - 267 x 178
     - ``backend_2.rst``
   * - route-2
     - 254dfee
     - global and detailed route, ECO, GDS
     - met (extracted, after ECO)
     - 0
     - met (extracted, after ECO)
     - 0
     - 0
     - 115,155
     - 267 x 178
     - ``backend_2.rst``
   * - signoff-1
     - route-2's final database, 254dfee
     - full sign-off, every mode and corner
     - +17.2
     - 0
     - +9.7
     - 0
     - 0
     - 115,155
     - 267 x 178
     - ``backend_2.rst``
   * - signoff-2
     - the same, nets renamed, 2dc0c07
     - full sign-off, every mode and corner
     - +17.2
     - 0
     - +9.7
     - 0
     - 0
     - 115,155
     - 267 x 178
     - ``backend_2.rst``
   * - cts-4
     - route-2's placement, flow between 0a71183 and 4b42601
     - clock tree trials
     -
     -
     -
     - not run
     - not run
     -
     - 267 x 178
     - ``backend_3.rst``
   * - grt-4
     - route-2's placement, flow of 7c067d5 and trials before it
     - global route trials of hold repair
     - met
     - 0
     - +3.0 (12 ps margin)
     - 0
     - not run
     -
     - 267 x 178
     - ``backend_3.rst``
   * - route-3
     - 7c067d5 from a clean checkout, ECO stage of 353e4f0
     - synthesis to GDS and hand-off views
     - +7.8 (extracted, after ECO)
     - 0
     - -14.4 (extracted, after ECO)
     - 0
     - 42 at detailed route, 0 after ECO
     - 100,062
     - 267 x 178
     - ``backend_3.rst``
   * - signoff-3
     - route-3's final database
     - full sign-off, every mode and corner
     - +7.8
     - 0
     - -14.4
     - 0
     - 110 width markers
     - 100,062
     - 267 x 178
     - ``backend_3.rst``
   * - cts-5
     - route-3's placement, flow of 6ec5ec4
     - clock tree trials, then global and detailed route of the M6 and M7 clock wires
     - met (global route)
     - 0
     - met (global route)
     - 0
     - 0 (router)
     -
     - 267 x 178
     - ``backend_3.rst``
   * - cts-6
     - route-3's placement, flow of 244f9a9
     - clock tree and global route trials of the repeater reach, with enable trees
     - met (global route)
     - 0
     - met (global route)
     - 0
     - not run
     -
     - 267 x 178
     - ``backend_4.rst``
   * - route-4
     - 244f9a9 from a clean checkout, 4af406f pulled in during global route
     - synthesis to GDS and hand-off views
     - +16.2 (extracted, after ECO)
     - 0
     - +10.1 (extracted, after ECO)
     - 0
     - 0 at detailed route and after each ECO
     - 99,953
     - 267 x 178
     - ``backend_4.rst``
   * - signoff-4
     - route-4's final database
     - full sign-off, every mode and corner, SIGNOFF PASS
     - +16.2
     - 0
     - +10.1
     - 0
     - 0
     - 99,953
     - 267 x 178
     - ``backend_4.rst``
   * - release-4
     - route-4's final database
     - full sign-off with the release bars, SIGNOFF PASS
     - +16.2
     - 0
     - +10.1
     - 0
     - 0
     - 99,953
     - 267 x 178
     - ``backend_4.rst``
   * - route-5
     - 66c08f2 from a clean checkout
     - synthesis to GDS and hand-off views, a repeat of route-4
     - +16.2 (extracted, after ECO)
     - 0
     - +10.1 (extracted, after ECO)
     - 0
     - 0 at detailed route and after each ECO
     - 99,953
     - 267 x 178
     - ``backend_4.rst``
   * - signoff-5
     - route-5's final database
     - full sign-off, every mode and corner, SIGNOFF PASS
     - +16.2
     - 0
     - +10.1
     - 0
     - 0
     - 99,953
     - 267 x 178
     - ``backend_4.rst``
   * - cts-7
     - route-4's placement, flow of 8c4967c and trials before it
     - clock tree and global route trials a to n: strap clearance, tree groups split at macros, balancing chains beside the driver
     - met (global route)
     - 0
     - met (global route)
     - 0
     - not run
     -
     - 267 x 178
     - ``backend_5.rst``
   * - route-6
     - 8c4967c from a clean checkout
     - synthesis to GDS and hand-off views, release 1.0.1
     - +16.7 (extracted, after ECO)
     - 0
     - +2.1 (extracted, after ECO)
     - 0
     - 0 at detailed route and after each ECO
     - 99,715
     - 267 x 178
     - ``backend_5.rst``
   * - signoff-6
     - route-6's final database
     - full sign-off, every mode and corner, SIGNOFF PASS; own checks pass
     - +16.7
     - 0
     - +2.1
     - 0
     - 0
     - 99,715
     - 267 x 178
     - ``backend_5.rst``
   * - release-6
     - route-6's final database
     - full sign-off with the release bars, SIGNOFF PASS
     - +16.7
     - 0
     - +2.1
     - 0
     - 0
     - 99,715
     - 267 x 178
     - ``backend_5.rst``
   * - cts-8
     - route-6's placement, flow of 3a8b29d and trials 1 to 13 before it
     - clock tree and global route trials for clock power: tree buffers sized to their loads, BUFx2 balancing chains, 30 ps balancing window
     - met (global route)
     - 0
     - met (global route)
     - 0
     - not run
     -
     - 267 x 178
     - ``backend_6.rst``
   * - route-7
     - 3a8b29d from a clean checkout
     - synthesis to GDS and hand-off views, release 1.1 (clock network 7.28 mW)
     - +12.5 (extracted, after ECO)
     - 0
     - +8.3 (extracted, after ECO)
     - 0
     - 0 at detailed route and after each ECO
     - 99,394
     - 267 x 178
     - ``backend_6.rst``
   * - signoff-7
     - route-7's final database
     - full sign-off, every mode and corner, SIGNOFF PASS; own checks pass
     - +12.5
     - 0
     - +8.3
     - 0
     - 0
     - 99,394
     - 267 x 178
     - ``backend_6.rst``
   * - release-7
     - route-7's final database
     - full sign-off with the release bars, SIGNOFF PASS
     - +12.5
     - 0
     - +8.3
     - 0
     - 0
     - 99,394
     - 267 x 178
     - ``backend_6.rst``
   * - drc-7
     - route-7's GDS
     - sign-off's DRC on a second draw of 98 windows (seed 2), passes
     -
     -
     -
     -
     - 0
     -
     - 267 x 178
     - ``backend_6.rst``
   * - route-8 (base)
     - 5eba670 from a clean checkout, ``make signoff``
     - release 1.1's RTL with 68 spare clusters, synthesis to GDS; both timing ECO routes stopped on DRT-1231 and routed every net again
     - +16.5 (extracted, after ECO)
     - 0
     - +7.6 (extracted, after ECO)
     - 0
     - 0 at detailed route and after each ECO
     - 100,338
     - 267 x 178
     - ``backend_7.rst``
   * - signoff-8-base
     - route-8's base
     - full sign-off of the base: every check but ``faults`` passes; ``faults`` failed for want of disk
     - +16.5
     - 0
     - +7.6
     - 0
     - 0
     - 100,338
     - 267 x 178
     - ``backend_7.rst``
   * - signoff-8-base-faults
     - route-8's base
     - ``faults`` alone again, 24 of 24 pass
     -
     -
     -
     -
     -
     -
     - 267 x 178
     - ``backend_7.rst``
   * - route-8 (release)
     - route-8's base and bc976a3, in the same folder
     - STATUS bit 4 in metal only on 39 spares, incremental route, hand-off views, release 1.2
     - +16.5 (extracted)
     - 0
     - +7.5 (extracted)
     - 0
     - 0 at the change's route
     - 100,338
     - 267 x 178
     - ``backend_7.rst``
   * - signoff-8
     - route-8's release
     - full sign-off with ``frozen`` against the base, SIGNOFF PASS; own checks pass
     - +16.5
     - 0
     - +7.5
     - 0
     - 0
     - 100,338
     - 267 x 178
     - ``backend_7.rst``
   * - release-8
     - route-8's release
     - full sign-off with the release bars, SIGNOFF PASS
     - +16.5
     - 0
     - +7.5
     - 0
     - 0
     - 100,338
     - 267 x 178
     - ``backend_7.rst``
   * - route-9 (base)
     - 3cabae5 from a clean checkout, ``make signoff`` in one piece
     - the base again, byte-identical to route-8's base; both timing ECO routes stopped on DRT-1231 and routed every net again
     - +16.5 (extracted, after ECO)
     - 0
     - +7.6 (extracted, after ECO)
     - 0
     - 0 at detailed route and after each ECO
     - 100,338
     - 267 x 178
     - ``backend_7.rst``
   * - signoff-9-base
     - route-9's base
     - full sign-off of the base, SIGNOFF PASS (``faults`` 24 of 24)
     - +16.5
     - 0
     - +7.6
     - 0
     - 0
     - 100,338
     - 267 x 178
     - ``backend_7.rst``
   * - route-9 (release)
     - route-9's base and 3cabae5, same run
     - the change again, byte-identical to route-8's release
     - +16.5 (extracted)
     - 0
     - +7.5 (extracted)
     - 0
     - 0 at the change's route
     - 100,338
     - 267 x 178
     - ``backend_7.rst``
   * - signoff-9
     - route-9's release
     - full sign-off with ``frozen`` against the base, SIGNOFF PASS; own checks and their bad inputs pass; ``make signoff`` exits 0
     - +16.5
     - 0
     - +7.5
     - 0
     - 0
     - 100,338
     - 267 x 178
     - ``backend_7.rst``
   * - release-9
     - route-9's release
     - full sign-off with the release bars, SIGNOFF PASS (30 checks)
     - +16.5
     - 0
     - +7.5
     - 0
     - 0
     - 100,338
     - 267 x 178
     - ``backend_7.rst``
   * - timing-10
     - route-9's final database and placement (release 1.2, 3cabae5) timed with this release's SDC at 1.000 ns
     - analysis only, no repair: func and mbist
     - -94.5 (final); -97.4 (placement)
     - -33,520 (final, func)
     -
     -
     -
     - 100,338
     - 267 x 178
     - ``backend_8.rst``
   * - place-4
     - release 1.2's RTL, 5135bc0's flow without a setup margin, at 1.000 ns
     - placement
     - +1.5
     - 0
     - +9.4
     - not run
     - not run
     - 97,153
     - 267 x 178
     - ``backend_8.rst``
   * - place-5
     - as place-4, repair margin 25 ps
     - placement
     - +24.2
     - 0
     - +9.4
     - not run
     - not run
     - 97,254
     - 267 x 178
     - ``backend_8.rst``
   * - cts-9
     - place-5's placement
     - clock trees
     - -34.0
     - -1,790
     - -25.1 (before route repair)
     - not run
     - not run
     -
     - 267 x 178
     - ``backend_8.rst``
   * - grt-9
     - cts-9's trees
     - global route
     - -53.9
     - -3,255
     - met
     - extra iterations
     - not run
     -
     - 267 x 178
     - ``backend_8.rst``
   * - place-6
     - 5135bc0 (survivor lines behind the loop), repair margin 25 ps
     - placement
     - +25.6
     - 0
     - +9.7
     - not run
     - not run
     - 97,192
     - 267 x 178
     - ``backend_8.rst``
   * - route-10
     - 5135bc0's RTL and flow, repair margin 25 ps, built in its own folder
     - full flow to the hand-off views; ECO round 1's route retried after DRT-1231
     - +16.2 (extracted, sign-off)
     - 0
     - +1.3 (extracted, sign-off)
     - 0
     - 0
     - 102,894 placed
     - 267 x 178
     - ``backend_8.rst``
   * - signoff-10
     - route-10
     - full sign-off, SIGNOFF PASS (30 checks; frozen against release 1.2's outline and pins); hold at FF under the release's +2 ps
     - +16.2
     - 0
     - +1.3
     - 0
     - 0
     - 102,894 placed
     - 267 x 178
     - ``backend_8.rst``
   * - route-11
     - route-10's databases, then the sign-off ECO (round 3) with signoff-10's parasitics: 5 hold buffers, 10 nets routed again; final stage and views again
     - hand-off views
     - +16.2 (extracted, sign-off)
     - 0
     - +8.0 (extracted, sign-off)
     - 0
     - 0
     - 102,899 placed
     - 267 x 178
     - ``backend_8.rst``
   * - release-11
     - route-11
     - full sign-off with the release bars, SIGNOFF PASS (31 checks, record among them)
     - +16.2
     - 0
     - +8.0
     - 0
     - 0
     - 102,899 placed
     - 267 x 178
     - ``backend_8.rst``
   * - route-12
     - d906cf3 (release 1.3), ``make signoff`` from a clean checkout with an empty build folder
     - full flow to the hand-off views; ECO round 1's route retried after DRT-1231; no sign-off ECO needed
     - +21.2 (extracted, sign-off)
     - 0
     - +7.3 (extracted, sign-off)
     - 0
     - 0
     - 102,901 placed
     - 267 x 178
     - ``backend_8.rst``
   * - signoff-12
     - route-12
     - full sign-off, SIGNOFF PASS (30 checks, lock and frozen among them); ``check-margins`` passed; own checks 0 of 7 failed
     - +21.2
     - 0
     - +7.3
     - 0
     - 0
     - 102,901 placed
     - 267 x 178
     - ``backend_8.rst``
   * - release-12
     - route-12
     - full sign-off with the release bars, SIGNOFF PASS (31 checks, record among them)
     - +21.2
     - 0
     - +7.3
     - 0
     - 0
     - 102,901 placed
     - 267 x 178
     - ``backend_8.rst``
   * - synth-20
     - 3d9eeef with the kit's cells below unit drive freed
     - synthesis
     -
     -
     -
     -
     -
     - 93,407 (10,591.2 um2)
     -
     - ``backend_9.rst``
   * - synth-21
     - as synth-20, with the platform's area script
     - synthesis
     -
     -
     -
     -
     -
     - 104,315 (10,765.8 um2)
     -
     - ``backend_9.rst``
   * - synth-22
     - 3d9eeef with the platform's area script
     - synthesis
     -
     -
     -
     -
     -
     - 102,198 (12,894.4 um2)
     -
     - ``backend_9.rst``
   * - synth-23
     - as synth-20, ABC sizing to 1,000 ps
     - synthesis
     -
     -
     -
     -
     -
     - 93,407 (10,580.5 um2)
     -
     - ``backend_9.rst``
   * - place-20
     - synth-20
     - placement
     - +26.1
     - 0
     - +8.9
     -
     -
     - 98,008 (12,197.6 um2)
     - 267 x 178
     - ``backend_9.rst``
   * - grt-20
     - place-20 with the scan-order fix
     - global route
     - 0 violations
     - 0
     - 0 violations
     - 0
     -
     -
     - 267 x 178
     - ``backend_9.rst``
   * - cts-r1 to cts-r6
     - d906cf3 on route-12's ``5_3_spares.odb``
     - clock trees, six runs
     -
     -
     -
     -
     -
     - same database in all six, ids differ from route-12's
     - 267 x 178
     - ``backend_9.rst``
   * - cts-r7, cts-r8
     - d906cf3 with the scan-order fix, same input
     - clock trees, two runs
     -
     -
     -
     -
     -
     - same database in both
     - 267 x 178
     - ``backend_9.rst``
   * - place-21
     - b56dcd0 (RTL freeze)
     - placement with spares
     - +27.9
     - 0
     - +9.9
     -
     -
     - 92,769 (11,713.6 um2)
     - 267 x 178
     - ``backend_9.rst``
   * - cts-r9
     - 021515e on route-20's ``5_3_spares.odb``
     - clock trees
     -
     -
     -
     -
     -
     - byte-identical to route-20's ``6_cts.odb``
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - route-20
     - 021515e, ``make signoff`` from a clean checkout
     - hand-off views and sign-off, exit status 1
     - +25.1
     - 0
     - +10.1
     - 0
     - 0
     - 96,529 placed (12,361.0 um2)
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - signoff-20
     - route-20
     - full sign-off, SIGNOFF FAIL: ``electrical``, one pin at 339 ps of slew at SS against 320 (29 checks passed)
     - +25.1
     - 0
     - +10.1
     -
     - 0
     - 96,529 placed
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - route-20b
     - route-20 with 4047b1b, ``make signoff-eco`` by hand
     - sign-off ECO repair: the slew violation found, nothing changed; stopped before its route
     -
     -
     -
     -
     -
     -
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - cts-21
     - 2f8132c's clock script on route-20's ``5_3_spares.odb``
     - clock trees
     - 0 violations
     - 0
     - -20.9 before repair
     -
     -
     - ring clock's first repeater 7 um from its pin (48 um in route-20)
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - grt-22
     - 2f8132c from route-20's global placement
     - global route
     - +27.0 placed, 0 violations routed
     - 0
     - 0 violations
     - 0
     -
     - 12,364.6 um2
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - drt-r1
     - 021515e on route-20's ``7_1_global_route.odb``
     - detailed route, 10 threads
     -
     -
     -
     -
     - 0
     - byte-identical to route-20's ``7_2_route.odb`` and DEF
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - route-21
     - 8e40965, ``make signoff`` from a clean checkout (release 2.0)
     - hand-off views, sign-off and own checks, exit status 0
     - +26.9
     - 0
     - +9.1
     - 0
     - 0
     - 96,632 placed (12,370.1 um2)
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - signoff-21
     - route-21
     - full sign-off, SIGNOFF PASS (30 checks passed)
     - +26.9
     - 0
     - +9.1
     -
     - 0
     - 96,632 placed
     - 255.6 x 170.4
     - ``backend_9.rst``, ``paths_signoff21.rst``
   * - release-21
     - route-21, ``--release``
     - full sign-off with the release bars, SIGNOFF PASS (31 checks passed, ``record`` within tolerance of signoff-21)
     - +26.9
     - 0
     - +9.1
     -
     - 0
     - 96,632 placed
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - cts-r10
     - 8e40965 on route-21's ``5_3_spares.odb``
     - clock trees
     - 0 violations
     - 0
     -
     -
     -
     - 5,713 bytes differ from route-21's ``6_cts.odb``; DEF and ``scripts/db_dump.tcl`` dump identical
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - grt-r10
     - 8e40965 on cts-r10's ``6_cts.odb``
     - global route
     - 0 violations
     - 0
     - 0 violations
     - 0
     -
     - SPEF at both corners byte-identical to route-21's; database 4,063 bytes apart, dump identical
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - drt-r2
     - 8e40965 on grt-r10's ``7_1_global_route.odb``
     - detailed route, 10 threads
     -
     -
     -
     -
     - 0
     - the same violations in every pass; ``7_2_route.def`` byte-identical to route-21's, database 4,074 bytes apart
     - 255.6 x 170.4
     - ``backend_9.rst``
   * - pwr-1
     - 1697057 with twelve register-group clock gates (not committed)
     - clock tree
     - +8.1
     - 0
     - -24.7
     -
     -
     - 95,855; 15.445 mW of standard cells at TT with its own gate-level activity (release 2.0: 17.654)
     - 255.6 x 170.4
     - ``backend_10.rst``
   * - pwr-2
     - pwr-1's placement, repeaters placed past macros (``flow/clock_trunk.tcl`` of fca04ba)
     - clock tree
     - +8.1
     - 0
     - -24.9
     -
     -
     - 95,682; 15.187 mW; core_clk 260.2 to 300.9 ps at SS (pwr-1: 297.8 to 346.0)
     - 255.6 x 170.4
     - ``backend_10.rst``
   * - pwr-3
     - fca04ba (release 2.1's RTL freeze)
     - clock tree
     - +25.1
     - 0
     - -21.8
     -
     -
     - 94,951; 14.676 mW, 2.98 mW below release 2.0's clock tree stage
     - 255.6 x 170.4
     - ``backend_10.rst``
   * - route-22
     - fca04ba, ``make signoff`` from a clean checkout
     - final, sign-off ECO stopped
     - +26.8
     - 0
     - +10.0
     - 0
     - 1 router marker (M1 spacing)
     - 96,686; 31.92 mW at the peak workload (goal at most 33.1)
     - 255.6 x 170.4
     - ``backend_10.rst``
   * - signoff-22
     - sign-off of route-22
     - ``SIGNOFF FAIL`` on ``routing`` alone; 29 checks passed, the six goals among them
     - +26.8
     - 0
     - +10.0
     -
     - 0 DRC markers; 1 router marker
     - 12,375.0 um2 of standard cells
     - 255.6 x 170.4
     - ``backend_10.rst``
   * - route-23
     - 56dc82d, ``make signoff`` from a clean checkout
     - ECO round 2's route, stopped there
     -
     -
     -
     -
     - 0 router violations after ECO round 1 (the marker's cell moved 0.108 um)
     -
     - 255.6 x 170.4
     - ``backend_10.rst``
   * - route-24
     - 56dc82d, ``make signoff`` from a clean checkout
     - final, sign-off and own checks, exit status 0
     - +26.8
     - 0
     - +10.0
     - 0
     - 0 router violations after ECO round 1 (the marker's cell moved 0.108 um)
     - 96,686; 31.92 mW at the peak workload (goal at most 33.1)
     - 255.6 x 170.4
     - ``backend_10.rst``
   * - signoff-24
     - sign-off of route-24
     - ``SIGNOFF PASS``, 30 checks passed, the six goals among them
     - +26.8
     - 0
     - +10.0
     -
     - 0 DRC markers; 0 router violations
     - 12,375.0 um2 of standard cells
     - 255.6 x 170.4
     - ``backend_10.rst``
   * - release-24
     - sign-off of route-24 with the release bars
     - full sign-off with the release bars, SIGNOFF PASS (31 checks passed, ``record`` within tolerance of signoff-24)
     - +26.8
     - 0
     - +10.0
     -
     - 0 DRC markers; 0 router violations
     - 12,375.0 um2 of standard cells
     - 255.6 x 170.4
     - ``backend_10.rst``
