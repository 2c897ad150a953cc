Runs
====

One row for each run that decided something. Slack is at the SS corner in the
``func`` mode. Before the clock tree it is taken with ideal clocks; after
routing it is sign-off's, with extracted parasitics and propagated clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Partition, trial stand-in
     - placement
     - -293.0
     - -21,983
     - not run
     - not run
     - not run
     - 11,574 um2 core
     - ``first-placement.rst``
   * - Partition, FFT_WIDTH 16, 172.8 um tall
     - placement
     - +24.4
     - 0
     - not run
     - not run
     - not run
     - 23,073 um2 core, 52.5%
     - ``first-placement.rst``
   * - Partition, FFT_WIDTH 14, 105.4 x 216 um
     - placement
     - +19.6
     - 0
     - not run
     - not run
     - not run
     - 22,079 um2 core, 52.8%
     - ``first-placement.rst``
   * - Top, partition 127.9 um wide, Q = 298 um
     - placement
     - -13.4
     - -70.1
     - not run
     - not run
     - not run
     - 263,984 um2 core, 40.7%
     - ``first-placement.rst``
   * - Top, Q = 250.56 um
     - placement
     - +21.2
     - 0
     - not run
     - not run
     - not run
     - 186,181 um2 core, 59.0%
     - ``first-placement.rst``
   * - Top grid only, bumps at 50 um
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 1.15% VDD, 1.17% VSS at 300 mW
     - ``top-grid-ir.rst``
   * - Floorplan check, bad copy
     - placement
     -
     -
     -
     -
     -
     - 3 checks fail as planted
     - ``floorplan-check.rst``
   * - Partition, SRAMs on the nearest leaf
     - clock tree
     - +20.5
     - 0
     - +10.1
     -
     -
     - bank 0 clock 424 ps slew
     - ``first-layout.rst``
   * - Partition, stitched, SRAMs tapped at the mean
     - detailed route
     - +29.1
     - 0
     - +19.4 SS, +3.6 FF
     - 0
     - 0
     - 22,079 um2 core, 53.9%
     - ``first-layout.rst``
   * - Top, first detailed route
     - detailed route (stopped)
     - -27.7 at global route
     - -2,710 at global route
     - repaired at global route
     - 0
     - not reached
     - 186,181 um2 core, 59.5%
     - ``first-layout.rst``
   * - Partition, second layout, balanced on routes, repaired
     - sign-off (PASS)
     - +23.9
     - 0
     - +24.5 SS, +7.4 FF
     - 0
     - 0
     - 22,079 um2 core, 53.9%
     - ``second-layout.rst``
   * - Top, second layout, without the repair stage
     - sign-off (OPEN)
     - -57.1
     - 295 endpoints
     - 0 SS, -4.9 FF
     - 0
     - 0
     - 186,181 um2 core, 59.6%
     - ``second-layout.rst``
   * - Top, third layout, repair stage without leaf padding
     - sign-off (slack and electrical open)
     - -25.9
     - 94 endpoints, -847
     - +10.2 SS, +3.4 FF
     - 0
     - 0 at sign-off (router: 2)
     - 186,181 um2 core, 59.7%
     - ``third-layout.rst``
   * - Top, fourth layout, repair stage with the hierarchy window
     - sign-off (routing, clocks fail; slack, electrical open)
     - -64.2
     - 59 endpoints
     - -2.4 SS, -4.9 FF
     - 0
     - 0 (router: 0)
     - 186,181 um2 core, 59.7%
     - ``fourth-layout.rst``
   * - Top, fourth layout, close stage
     - sign-off (routing, clocks fail; slack, electrical open)
     - -54.8
     - 28 endpoints, -656
     - +3.3
     - 0
     - 0 at the deck (router: 2)
     - 186,181 um2 core, 59.7%
     - ``fourth-layout.rst``
   * - Partition, fifth layout, from a clean checkout (``make -j2 signoff``)
     - sign-off (PASS)
     - +17.1
     - 0
     - +18.6 SS, +7.0 FF
     - 0
     - 0
     - 22,079 um2 core, 53.9%
     - ``fifth-layout.rst``
   * - Top, fifth layout, repair stage, from a clean checkout
     - repair stage (flow's report; not signed off)
     - -38.6
     - -1,669
     - -22.0 (flow, slow and fast corners)
     - 0
     - router: 0
     - 186,181 um2 core, 59.7%
     - ``fifth-layout.rst``
   * - Top, fifth layout, close stage before the trim, from a clean checkout
     - close stage and GDS (flow's report; sign-off stopped unfinished)
     - -14.5
     - -345
     - -8.5 (flow, slow and fast corners)
     - 0
     - router: 0
     - 186,181 um2 core, 59.7%
     - ``fifth-layout.rst``
   * - Top, fifth layout, close stage with the trim (``make -j2 signoff`` resumed at 101a042)
     - sign-off (FAIL: slack, clocks open on pending rows; routing, electrical clean)
     - -14.9
     - 21 endpoints, -121
     - -8.5 FF; -13.2 SS in ``shift``
     - 0
     - 0 (router: 0)
     - 186,181 um2 core, 59.7%
     - ``fifth-layout.rst``
   * - Top, fifth layout's final database, flow check against sign-off
     - check (every mode and corner within 2 ps of sign-off)
     - -14.1
     - 
     - -8.5 FF
     - 
     - 
     - 
     - ``timing-setup.rst``
   * - Partition, sixth layout (``make -j2 signoff`` at 324cd18, resumed at 5276391)
     - sign-off (PASS)
     - +19.5
     - 0
     - +15.8 SS, +6.3 FF
     - 0
     - 0
     - 22,079 um2 core, 53.9%
     - ``sixth-layout.rst``
   * - Top, sixth layout, route stage (same build)
     - detailed route (flow's report; not signed off)
     - -1.6
     - -1.6
     - -17.2 SS (flow)
     - 0
     - router: 0
     - 186,181 um2 core, 59.6%
     - ``sixth-layout.rst``
   * - Top, sixth layout's placement, far registers split at 35 um
     - global route (flow's report)
     - -3.7
     - -26
     - 1,532 endpoints before repair, -16.6
     - 
     - 
     - 186,181 um2 core, 59.5%
     - ``sixth-layout.rst``
   * - Partition hand-off views, build of 5276391 (``make part-handoff``)
     - final, hand-off views, each SDC read back alone
     - +17.27
     - 0
     - +6.27 FF, +15.77 SS
     - not read
     - not read
     - 22,079 um2 core, 53.9%
     - ``handoff.rst``
   * - Top hand-off script on the route stage of the same build, by hand
     - route stage through the finish script, every hand-off view
     - -1.56
     - -1.56
     - -17.20 SS, -7.66 FF
     - not read
     - router: 0
     - 186,181 um2 core, 59.6%
     - ``handoff.rst``
   * - Top, seventh layout: sixth layout's placement, clock nets split for slew at the tree stage (d97636a), by hand
     - global route (flow's report)
     - -15.1
     - -201
     - 1,734 endpoints before repair, 2,282 buffers
     - 0
     -
     - 186,181 um2 core, 59.6%
     - ``seventh-layout.rst``
   * - Top, seventh layout, route stage (same folder)
     - detailed route (flow's check, every corner; not signed off)
     - -2.1
     - -2.1
     - -20.5 SS, -7.8 FF (flow); clock slew at TT 50.3 ps
     - 0
     - router: 1 (M4 spacing at the notch)
     - 186,181 um2 core, 59.6%
     - ``seventh-layout.rst``
   * - Repair route keeping unchanged wires, sixth layout's top and partition
     - detailed route, first pass (stopped)
     -
     -
     -
     -
     - top: DRT-1231, then 715,007 at 20%; partition: 562,438 at 30%
     -
     - ``seventh-layout.rst``
   * - Partition, sixth layout's route with the repair route of the changed nets (0aa54a4), by hand
     - sign-off: SIGNOFF PASS, 28 items
     - +21.3
     - 0
     - +15.7 SS, +9.7 TT, +5.8 FF, every mode; clock slew at TT 54.4 ps
     - 0
     - passed
     - 22,079 um2 core, 53.9%
     - ``repair-route.rst``
   * - Top, seventh layout, repair stage with the repair route of the changed nets, by hand
     - repair stage's route (flow's check, every mode and corner; not signed off)
     - +17.8
     - 0
     - +5.4 SS, -0.2 TT, -6.8 FF (before the repair by mode); window through the hierarchy 117.1 ps, 91.7 ps after the trim of a5d847a
     - 0
     - router: 0, after two tries stopped on DRT-1231
     - 186,181 um2 core, 59.6%
     - ``repair-route.rst``
   * - Top, seventh layout, trim of a5d847a, repair by mode and its route, by hand
     - repair by mode's route (flow's check, every mode and corner; not signed off)
     - +17.7
     - 0
     - +8.7 SS, +10.1 TT, +3.7 FF, every mode; clock slew at TT 49.7 ps
     - 0
     - router: 0, after one try stopped on DRT-1231
     - 186,181 um2 core, 59.6%
     - ``repair-route.rst``
   * - Top, seventh layout, repair by mode's route: partial sign-off, flow's check one corner a session, flat timing with joined edge nets (ae6c8c8), by hand
     - sign-off, partial (drc, mutants and the verdict not run to their end); flat timing and skew through the hierarchy
     - +18.0 (sign-off), +17.95 (flat)
     - 0
     - +6.5 SS, +7.8 TT, +3.7 FF, every mode (sign-off); flat +6.53 SS, +3.71 FF; skew through the hierarchy 96.69 SS, 85.20 TT, 86.19 FF
     - 0
     - not run to its end
     - 186,181 um2 core, 59.6%
     - ``hierarchy-timing.rst``
   * - Partition, clean build of commit ae6c8c8 (``RECORD=1 make -j2 signoff``)
     - sign-off: SIGNOFF PASS, 27 items
     - +21.3
     - 0
     - +15.7 SS, +9.7 TT, +5.8 FF, every mode; clock slew at TT 54.4 ps
     - 0
     - passed
     - 22,079 um2 core, 53.9%
     - ``release-build.rst``
   * - Top, clean build of commit ae6c8c8, repair stage's route
     - check after the repair stage's route; stopped in the repair by mode
     - -73.5 (-41.9 after the trim)
     - -2,893.5 (-959.0 after the trim)
     - -0.1 SS, +1.6 TT, -6.0 FF before the repair by mode; clock slew at TT 50.4 ps
     - 0
     - 0 router violations on the third try
     - 186,181 um2 core, 59.7%
     - ``release-build.rst``
   * - Top, probe of commit d4aa31e on the ae6c8c8 partition's views
     - global route
     - +11.0
     - 0
     - 2,929 hold buffers; hold not reported
     - 0
     - not run
     - 186,181 um2 core, 59.7%
     - ``release-build-2.rst``
   * - Partition, clean build of commit d4aa31e (``RECORD=1 make -j2 signoff``, the release build)
     - sign-off: SIGNOFF PASS, 27 items
     - +28.3
     - 0
     - +23.4 SS, +15.7 TT, +5.5 FF, every mode; clock slew at TT 54.2 ps
     - 0
     - passed
     - 22,079 um2 core
     - ``release-build-2.rst``
   * - Top, clean build of commit d4aa31e (the release build), repair stage and trim
     - check after the repair stage's route; trim; repair by mode, whose route was running when the build folder was lost with the machine; not resumed, since the RTL then changed (``port-repairs.rst``)
     - -7.9 at the check (one output), +11.0 after the trim
     - -7.9 at the check, 0 after the trim
     - +1.9 SS, +3.7 TT, +0.2 FF, every mode, at the check; clock slew at TT 50.7 ps; window through the hierarchy 83.6 ps after the trim
     - 0
     - 0 router violations on the first try
     - 186,181 um2 core, 59.7%
     - ``release-build-2.rst``
   * - Partition, build with the port repairs (layout from commit f7d77b8, sign-off from d65096f)
     - sign-off: SIGNOFF PASS, 27 items
     - +28.3
     - 0
     - +23.4 SS, +15.7 TT, +5.5 FF, every mode; clock slew at TT 54.2 ps
     - 0
     - passed
     - 22,079 um2 core
     - ``port-repairs.rst``
   * - Top, build with the port repairs (commit 994acab)
     - detailed route; the repair stage's route stopped three times on DRT-1231, and the build folder was lost with the machine during its fourth try
     - +2.5 (+15.2 at global route)
     - 0
     - -16.6 at SS before the repair stage; 904 hold buffers at global route
     - 0
     - 0 router violations
     - 186,181 um2 core, 59.7%
     - ``port-repairs.rst``
   * - Partition, second build with the port repairs (commit a7b0bd0 from the repair stage on)
     - sign-off: SIGNOFF PASS, 27 items
     - +29.0
     - 0
     - +22.0 SS, +14.8 TT, +6.0 FF, every mode; clock slew at TT 54.9 ps
     - 0
     - passed; repair route stopped once on DRT-1231, then routed from global routes
     - 22,079 um2 core
     - ``port-repairs.rst``
   * - Top, second build with the port repairs (commit a7b0bd0), sign-off of the repair route
     - sign-off, stopped by hand: every item finished passed but ``slack`` (hold)
     - +9.7
     - 0
     - -7.6 SS, -2.0 TT, -0.8 FF on ``mem_rdata[461]``, every mode; clock slew at TT 50.6 ps (flow's check)
     - 0
     - 0 router violations; both repair routes stopped once on DRT-1231, then routed from global routes
     - 186,181 um2 core, 59.7%
     - ``port-repairs.rst``
   * - Top, the same repair route after the hold trim of commit 630ec1f (``make``, commit 7fb6e8a)
     - sign-off, stopped with the session: ``slack`` 84 of 84 and 16 other items passed, the deck, ``ir``, ``mutants`` and the verdict not reached; run again in full from commit 9e810dc: SIGNOFF PASS, 29 items, and the checks phase, 15 of 15 once the top's final-netlist record was mended (commit f75a504); from commit 57bce76 both levels SIGNOFF PASS (27 and 29 items) and the checks phase 15 of 15, the same figures
     - +9.7
     - 0
     - +3.6 SS, +5.6 TT, +3.2 FF, every mode; clock slew at TT 50.6 ps
     - 0
     - no wire changed
     - 186,181 um2 core, 59.7%
     - ``port-repairs.rst``
   * - Both levels, build from an empty folder at commit 585da18 (``make``)
     - partition: sign-off, SIGNOFF PASS, 27 items; top: detailed route, stopped with the session
     - +29.0 (partition); top -14.0 at global route
     - 0; top -72.3 at global route
     - partition as in the second build
     - 0
     - partition passed; its repair route stopped once on DRT-1231, then routed from global routes
     - 22,079 um2 core (partition)
     - ``port-repairs.rst``
