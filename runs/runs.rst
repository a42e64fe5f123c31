Runs
====

One row per flow run that decided something. Slacks are at SS with 5% derates
and the SDC's uncertainties, before the clock tree (ideal clock). Hold is at
SS unless marked FF. Area is the placed cell area with taps, and its share of
the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - tile-p1
     - bf_tile
     - 0523b53, NTAPS 4
     - placement, 96.3 x 58.3 um
     - +4.5
     - 0
     - +11.6
     - not routed
     - not routed
     - 2,945 um2, 56%
   * - tile-p2
     - bf_tile
     - 0523b53, NTAPS 4
     - placement, 94.2 x 57.2 um
     - +12.4
     - 0
     - +11.1, FF -0.3
     - not routed
     - not routed
     - 2,945 um2, 58%
   * - tile-p3
     - bf_tile
     - NTAPS 5, same outline
     - placement, 94.2 x 57.2 um
     - +13.8
     - 0
     - +11.3
     - not routed
     - not routed
     - 3,497 um2, 69%
   * - tile-p4
     - bf_tile
     - NTAPS 5, T8 carry-save
     - placement, 102.4 x 62.6 um
     - +62.6
     - 0
     - +11.3, FF -0.1
     - not routed
     - not routed
     - 3,531 um2, 58%
   * - tile-p5
     - bf_tile
     - ab68d3b, gates by unit, chains stitched
     - placement, 102.4 x 62.6 um
     - +102.8
     - 0
     - +11.6, FF -0.04
     - not routed
     - not routed
     - 3,551 um2, 59%
   * - tile-r1
     - bf_tile
     - ab68d3b, tile-p5 placement
     - GDS, full sign-off
     - +81.3
     - 0
     - +17.4, FF +6.2
     - none
     - 0 router, 0 DRC beyond stock
     - 3,547 um2, 59%
   * - top-p1
     - bf_top
     - 0523b53, tile views at NTAPS 4
     - placement, 408.7 x 174.5 um
     - +110.9
     - 0
     - not repaired
     - not routed
     - not routed
     - 12,223 cells
   * - top-p7
     - bf_top
     - 30762c8, tile views at NTAPS 4
     - placement, 408.7 x 174.5 um
     - +99.0
     - 0
     - not repaired
     - not routed
     - not routed
     - 13,032 cells, 13.7% of the spine rows
   * - top-p8
     - bf_top
     - ab68d3b, tile-p5 views, chains stitched
     - placement, 441.5 x 185.3 um
     - +106.8
     - 0
     - not repaired
     - not routed
     - not routed
     - 13,081 cells, 12.3% of the spine rows
   * - top-g1
     - bf_top
     - 3cf11f2, tile-p5 views
     - global route (detailed route stopped)
     - +6.3
     - 0
     - SS -17.6, FF -1.3
     - 0
     - 4,313 after the first detailed route iteration
     - 13,081 cells before the tree
   * - tile-r2
     - bf_tile
     - 41da96f, freeze outline
     - GDS, full sign-off: SIGNOFF PASS
     - +82.6
     - 0
     - +19.3, FF +6.2
     - none
     - 0 router, 0 DRC beyond stock
     - 3,573 um2, 58.4%
   * - top-r1
     - bf_top
     - 41da96f, tile-r2 views
     - GDS, full sign-off: SIGNOFF FAIL (ir, slack, clocks, electrical, record)
     - +54.0
     - 0
     - +11.5, FF -1.6
     - none
     - 0 router, 0 DRC beyond stock
     - 17,959 cells, 70.7% with macros
   * - top-r2
     - bf_top
     - 41da96f, tile-r2 views, wider mesh, gate split, full ECO route
     - GDS, full sign-off: SIGNOFF PASS
     - +53.5
     - 0
     - +22.9, FF +4.4
     - none
     - 0 router, 0 DRC beyond stock
     - 17,973 cells, IR 1.62% and 1.71%
   * - rel-1
     - both
     - 41da96f; flow and sign-off of commit 1d2e594
     - ``make signoff THREADS=8`` on a clean checkout: SIGNOFF PASS on both levels, ``make checks`` passed
     - tile +82.6, top +53.5
     - 0
     - tile +19.3, FF +6.2; top +22.9, FF +4.4
     - none
     - 0 router, 0 DRC beyond stock
     - slack, IR drop and power equal those of tile-r2 and top-r2
   * - top-r3
     - bf_top
     - 41da96f, tile-r2 views; RAM macro grids and clock pin slew repair (branch closure-wip, commit 7cd7bcc)
     - GDS, sign-off without the tile's own: SIGNOFF FAIL (levels, record)
     - +73.3
     - 0
     - +22.8, FF +0.3
     - none
     - 0 router, 0 DRC beyond stock
     - clock pin slew 45.1 ps; IR 1.52% and 1.88% without the tiles' power
   * - top-r4
     - bf_top
     - 41da96f, tile-r2 views; flow of commit 99efa42 with the ECO's hold margin at 8 ps
     - GDS, sign-off: SIGNOFF FAIL (record: power with the kit's RAM views), every other check passed; again with ``--record``: SIGNOFF PASS, ``make checks`` passed
     - +59.0
     - 0
     - +19.6, FF +0.2
     - none
     - 0 router, 0 DRC beyond stock
     - clock pin slew 47.6 ps; IR 1.89% and 1.72% on the kit's RAM views
   * - rel-2
     - both
     - 41da96f; flow and sign-off of commit 99efa42 (ECO hold margin 16 ps)
     - ``make signoff THREADS=8`` on a clean checkout: tile SIGNOFF PASS, top SIGNOFF FAIL (electrical, record)
     - tile +82.6, top +49.9
     - 0
     - tile +19.3, FF +6.2; top +21.3, FF +0.7
     - none
     - 0 router, 0 DRC beyond stock
     - data slew 337.2 ps at SS (limit 320); cell area +3.7%; 124 minutes
   * - top-r5
     - bf_top
     - 41da96f, tile-r2 views; top-r4's routed database with 69 clock nets renamed, ECO and finish of commit 96f9457 at ``THREADS=6``
     - GDS, sign-off in a build with no tile run: every timing, electrical, clock and IR check passed; levels and record (power without the tiles) failed
     - +51.7
     - 0
     - +24.9, FF +3.4
     - none
     - 0 router, 0 DRC beyond stock
     - ECO: 262 hold endpoints, 286 buffers, no STA-1652
   * - rel-3
     - both
     - 41da96f; flow and sign-off of commit 96f9457 (nets renamed in both route stages)
     - ``make signoff THREADS=8`` on a clean checkout: tile SIGNOFF PASS, top SIGNOFF FAIL (clocks, record)
     - tile +82.6, top +28.0
     - 0
     - tile +19.3, FF +6.2; top +19.3, FF +3.9
     - none
     - 0 router, 0 DRC beyond stock
     - clock pin slew 175.5 ps at TT behind a split clock gate; 152 minutes beside other runs
   * - rel-4
     - both
     - 41da96f; flow and sign-off of commit 7a2f7ea (release 1.0)
     - ``make signoff THREADS=8`` on a clean checkout: SIGNOFF PASS on both levels, ``make checks`` passed
     - tile +82.6, top +51.7
     - 0
     - tile +19.3, FF +6.2; top +24.9, FF +3.4
     - none
     - 0 router, 0 DRC beyond stock
     - clock pin slew 47.5 ps; IR 1.89% and 1.72%; 160.3 mW
   * - top-r6
     - bf_top
     - 41da96f, rel-4's routed database; ECO and finish of commit 0423dc8 (incremental ECO route) at ``THREADS=7``
     - GDS, top sign-off with rel-4's tile and its sign-off: SIGNOFF PASS, record 17 of 17
     - +49.0
     - 0
     - +23.7, FF +6.0
     - none
     - 0 router, 0 DRC beyond stock
     - ECO route: 587 nets routed, 34 kept wires changed, 20.0 min
   * - rel-5
     - both
     - 41da96f; flow and sign-off of commit 0423dc8 (release 1.1, incremental ECO route)
     - ``make signoff THREADS=8`` on a clean checkout: SIGNOFF PASS on both levels, ``make checks`` passed
     - tile +82.6, top +49.0
     - 0
     - tile +19.3, FF +6.2; top +23.7, FF +6.0
     - none
     - 0 router, 0 DRC beyond stock
     - ECO stage 19.1 min (rel-4 29.4); clock pin slew 47.4 ps; IR 1.89% and 1.72%; 160.3 mW; 121 minutes
   * - tile-r3
     - bf_tile
     - 41da96f; spare cells, clock gate clones and the route stage's net rename (commit aa02b64) at ``THREADS=8``
     - GDS and sign-off: SIGNOFF PASS, record renewed
     - +61.3
     - 0
     - +16.7, FF +6.2
     - none
     - 0 router, 0 DRC beyond stock
     - 255 spares; clock pin slew 46.4 ps; IR 0.25% and 0.27%; 10.43 mW
   * - top-r7
     - bf_top
     - 41da96f, tile-r3 views; spare cells, clock gate clones, lifted upper row, ECO rule check (commits aa02b64 to this record's) at ``THREADS=8``
     - GDS and sign-off: SIGNOFF PASS, 31 passed, record 17 of 17 (the first run failed ``faults`` on two fault definitions, since corrected)
     - +82.3
     - 0
     - +24.3, FF +7.3
     - none
     - 0 router, 0 DRC beyond stock
     - 255 spares, 68 clones; clock pin slew 47.6 ps; IR 1.94% and 1.74%; 161.5 mW; ECO 243 hold buffers, 22 shapes below the clock rule reported
   * - rel-6
     - both
     - 41da96f; flow and sign-off of commit e062d7a (spare cells, clones, lifted row, ECO rule check)
     - ``make signoff THREADS=8`` on a clean checkout: SIGNOFF PASS on both levels, ``make checks`` passed; ``make check-handoff`` failed on the spare flops
     - tile +61.3, top +82.3
     - 0
     - tile +16.7, FF +6.2; top +24.3, FF +7.3
     - none
     - 0 router, 0 DRC beyond stock
     - databases equal tile-r3's and top-r7's; ECO detailed route 20.8 min, no DRT-1231 retry; 101 minutes
   * - rel-7
     - both
     - 41da96f; flow and sign-off of commit 8f89b92 (release 1.2, hand-off check corrected)
     - ``make signoff THREADS=8`` on a clean checkout: SIGNOFF PASS on both levels, ``make checks``, ``make views``, ``make check-handoff`` and ``signoff run --release`` passed
     - tile +61.3, top +82.3
     - 0
     - tile +16.7, FF +6.2; top +24.3, FF +7.3
     - none
     - 0 router, 0 DRC beyond stock
     - release 1.2; databases equal rel-6's; ECO detailed route 19.3 min, no DRT-1231 retry; 104.5 minutes
   * - eco-r1
     - bf_top, release 1.3 ECO
     - release 1.2 with the beam saturation patch (commit f3eaffc's flow)
     - ECO on release 1.2's routed top, detailed route done, then a script parse stop
     - detect flop +2.5 at global route
     - 0
     - new endpoints +17.0 or more at global route
     - none
     - 0 router
     - cells nearest the anchors; 52.5 min route on 4 threads beside other runs
   * - eco-r2
     - bf_top, release 1.3 ECO
     - as eco-r1, gates placed by their inputs
     - detailed route, stopped by the rule check
     - detect flop +221.8 at global route
     - 0
     - +17.0 or more at global route
     - none
     - 0 router
     - trunk pin access reworked on 34 nets after the router's check_drc in the same session
   * - eco-r3
     - bf_top, release 1.3 ECO
     - as eco-r2, fill out for the route
     - detailed route, stopped by the rule check
     - as eco-r2
     - 0
     - as eco-r2
     - none
     - 0 router
     - the same stop; the fill was not the cause
   * - eco-r4
     - bf_top, release 1.3 ECO
     - as eco-r2, start measured in a session of its own (commit after f1139ca)
     - detailed route 22.0 min, trunk kept, stopped by the rule check
     - as eco-r2
     - 0
     - as eco-r2
     - none
     - 0 router
     - 65 new shapes below the clock rule beside the change's nets; 69 spares used
   * - eco-r5
     - bf_top, release 1.3 ECO
     - as eco-r4, the change's nets under a rule of their own
     - crashed (signal 11) at ``assign_ndr``, before the route
     - as eco-r2
     - 0
     - as eco-r2
     - not routed
     - not routed
     - rule taken out of the stage again
   * - top-r8
     - both
     - 0e875cb's RTL and constraints (command crossing mends), in the working folder
     - top detailed route, stopped in its second pass to free the cores for rel-8
     - +72.7 at global route after repair
     - 0
     - +12.6, FF +5.1 at global route
     - none
     - 4,907 after the first pass (37.7 min)
     - tile databases equal rel-8's; crossings and structure passed on the placed top
   * - rel-8
     - both
     - 0e875cb (command crossing mends)
     - ``make signoff THREADS=8`` on a clean checkout: tile SIGNOFF PASS; top SIGNOFF FAIL on ``record`` alone (29 passed); ``make checks`` stopped on a time-out of ``check-scan-shift``, and passed when run again on the build
     - tile +61.3, top +61.0
     - 0
     - tile +16.7, FF +6.2; top +24.0, FF +6.4
     - none
     - 0 router, 0 DRC beyond stock
     - not a release; tile databases equal release 1.2's; top route 77.4 min, ECO 56.3 min (254 hold buffers); views and hand-off check passed
   * - rel-9
     - both
     - a3e6840 (release 1.2.1)
     - ``make signoff THREADS=8`` on a clean checkout: tile SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed); ``make checks`` passed
     - tile +61.3, top +61.0
     - 0
     - tile +16.7, FF +6.2; top +24.0, FF +6.4
     - none
     - 0 router, 0 DRC beyond stock
     - release 1.2.1; every database equal to rel-8's; top route 69.0 min, ECO 52.1 min (254 hold buffers); views, hand-off check and both ``--release`` runs passed
   * - rel-10
     - both
     - dc3c9b3 (ring reset held three core cycles longer)
     - ``make signoff THREADS=8`` on a clean checkout: tile SIGNOFF PASS (29 passed); the top's ECO stage stopped on ``clk_flops_1_net0``, a clock net with no path under its rule
     - top +41.3 at global route after repair
     - 0
     - top +18.4, FF +5.0 at global route
     - none
     - 0 router after the first route (71.4 min)
     - not a release; tile databases equal release 1.2's
   * - top-r9
     - both
     - 7837298 (ECO stage takes an all-taper clock net), from rel-10's routed top in the working folder
     - ECO, finish, ``make checks`` and sign-off: tile SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed, record 17 of 17)
     - tile +61.3, top +60.9
     - 0
     - tile +16.7, FF +6.2; top +19.7, FF +7.8
     - none
     - 0 router, 0 DRC beyond stock
     - not a clean checkout, so not a release; ECO 207 hold buffers, detailed route 57.0 min; 15 shapes below the clock rule
   * - rel-11
     - both
     - 3b97fd3 (release 1.2.2)
     - ``make signoff THREADS=8`` on a clean checkout: tile SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed); ``make checks`` passed
     - tile +61.3, top +60.9
     - 0
     - tile +16.7, FF +6.2; top +19.7, FF +7.8
     - none
     - 0 router, 0 DRC beyond stock
     - release 1.2.2; every database equal to those of rel-10 and top-r9; top route 83.6 min, ECO 64.9 min (207 hold buffers); views, hand-off check and both ``--release`` runs passed
   * - rel-12
     - both
     - e75b862 (release 1.2.2 with the bench's ring reset case)
     - ``make signoff THREADS=8`` on a clean checkout: tile SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed); ``make checks`` passed
     - tile +61.3, top +60.9
     - 0
     - tile +16.7, FF +6.2; top +19.7, FF +7.8
     - none
     - 0 router, 0 DRC beyond stock
     - not a release; every sign-off figure equal to rel-11's, layout pictures equal byte for byte; 85.6 min on this machine (ECO 207 hold buffers)

Records: Tap count (the choice of ``NTAPS``), Tile placement, Top placement, Tile clock tree, routing and sign-off, Top clock tree and global route, Tile at the freeze outline, Top routing, ECO and finish, Hand-off constraints, Top closure, Release runs, Release 1.2 rebuild, Release 1.3 change: beam saturation ECO, Release 1.2.1: command crossing, Release 1.2.2: ring reset after a posted command, Bench: a ring reset's clear of the core half.
