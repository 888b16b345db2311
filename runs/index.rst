Runs
====

One row per run of the flow that decided something. Setup is at the slow corner (ASAP7 SS), hold at the fast
corner (FF), both with the flow SDC (5% derates, 27 ps setup and 8 ps hold uncertainty). Before the clock
tree, clocks are ideal and parasitics are placement estimates. Area is standard cells with taps, without fill.
The records below the table give cause and fix where a run changed the course. Figures that rest on the
abstract SRAM Liberty are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis
     - 23:57 UTC
     - synthesis
     -
     -
     -
     -
     - 5,344 (41,052 cells)
     - trial-synthesis
   * - 1
     - 23:57 UTC
     - placement, scan inputs tied
     - +24.7 / 0
     - -18.0
     - 0.10 (gpl)
     -
     - 5,803
     - placement-scan-enable
   * - 1s
     - 23:57 UTC
     - placement, chains stitched
     - -603.5 / -1,036,376
     - -14.2
     -
     -
     - 5,877
     - placement-scan-enable
   * - 1t
     - 23:57 UTC
     - same, fanout limit 24
     - -128.2 / -15,902
     - -14.2
     -
     -
     - 5,885
     - placement-scan-enable
   * - 1u
     - 23:57 UTC
     - same, one setup repair pass
     - +0.2 / 0
     -
     -
     -
     -
     - placement-scan-enable
   * - 2
     - 00:12 UTC
     - placement
     - +14.9 / 0
     - -14.4
     - 0.10 (gpl); global route 0
     -
     - 5,842
     - placement-slices
   * - 3
     - 00:12 UTC
     - placement, slice columns from the macro columns
     - +4.8 / 0
     - -14.7
     -
     -
     - 5,850
     - placement-slices
   * - 3t
     - 00:12 UTC
     - placement, scan_en tree by location
     - +7.4 / 0
     - -14.7
     -
     -
     - 5,814
     - placement-scan-enable
   * - 4
     - 00:25 UTC
     - placement
     - +45.0 / 0
     - -13.9
     - 0.10 (gpl)
     -
     - 5,902
     -
   * - 7
     - 00:43 UTC (commit cb7eb43)
     - placement
     - +13.7 / 0
     - -13.8
     - 0.10 (gpl)
     -
     - 5,840
     - placement-slices
   * - place-freeze
     - 252f6f3 (frozen)
     - placement, from a clean build
     - +30.9 / 0
     - -14.1
     - 0.10 (gpl)
     -
     - 5,807 (40,746 cells)
     - rtl-freeze
   * - backend 1
     - 00:12 UTC
     - clock tree, global route; detailed route stopped (DRT-0255)
     - -7.3 / -36 (global route)
     - +9.9
     - 0
     - 
     - 5,842 at placement
     - route-macro-pins
   * - backend 2
     - 252f6f3
     - clock tree
     - -9.7 / -244
     - +9.2
     - 
     - 
     - 5,807 at placement
     - route-macro-pins
   * - backend 3
     - 252f6f3
     - final, GDS, views
     - +22.0 / 0
     - -0.9
     - 0
     - 0 router, 0 antenna
     - 6,306 (45,916 cells)
     - signoff-first-pass
   * - backend 4
     - 252f6f3
     - global route; detailed route stopped
     - scan_en paths only
     - +14.5
     - 0
     - 
     - 
     - signoff-final
   * - backend 5
     - 252f6f3
     - clock tree; stopped
     - scan_en paths only
     - +10.4
     - 
     - 
     - 
     - signoff-final
   * - backend 6
     - 252f6f3
     - final, GDS, views, whole sign-off
     - +20.3 / 0
     - -1.7 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,319 (46,100 cells)
     - signoff-final
   * - backend 7
     - 252f6f3
     - power grid to GDS and views, whole sign-off
     - +15.4 / 0 (sign-off)
     - +7.0 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,634 (50,413 cells)
     - power-grid
   * - backend 7, clean checkout
     - 252f6f3
     - synthesis to GDS and views from a fresh clone of 7f7b011, whole sign-off
     - +15.4 / 0 (sign-off)
     - +7.0 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,634 (50,413 cells)
     - power-grid
   * - backend 7, rebuilt
     - 252f6f3
     - synthesis to GDS and views on a new machine, whole sign-off with the corrected limits
     - +15.4 / 0 (sign-off)
     - +7.0 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,634 (50,413 cells)
     - signoff-limits
   * - backend 8
     - 252f6f3
     - from the floorplan of run 7: hold margin by path class, test controls at the shift bound; whole sign-off
     - +1.1 / 0 (sign-off)
     - +5.1 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,330 (46,279 cells)
     - hold-classes
   * - backend 9
     - 252f6f3
     - as run 8, extra hold margin at scan inputs only, flow-only SDC branch; whole sign-off
     - +15.1 / 0 (sign-off)
     - +7.4 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,272 (45,487 cells)
     - hold-classes
   * - ECO on backend 7
     - 252f6f3
     - incremental hold ECO (5 buffers, 10 nets rerouted) on the signed-off database; ECO sign-off, layout checks
     - +15.4 / 0 (sign-off)
     - +18.8 (sign-off)
     -
     - 0 router, 0 DRC
     - 6,634.5 (50,418 cells)
     - eco-incremental
   * - release 1.0
     - 252f6f3
     - synthesis to GDS and views from a fresh clone of 7ec5ce6, whole sign-off and the release run
     - +15.1 / 0 (sign-off)
     - +7.4 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,272 (45,487 cells)
     - release-1.0
   * - port ECO on backend 9
     - 252f6f3
     - port isolation ECO (32 cells, 36 nets rerouted) on the release database; whole sign-off of both databases
     - +15.3 / 0 (sign-off)
     - +7.4 (sign-off)
     -
     - 0 router, 0 DRC
     - 6,274 (45,519 cells)
     - eco-ports
   * - release 1.1
     - 252f6f3
     - synthesis to GDS, the port ECO and views from a fresh clone of 55efbd2, whole sign-off of both databases and the release runs
     - +15.3 / 0 (sign-off)
     - +7.4 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,274 (45,519 cells)
     - release-1.1
   * - backend 10, first
     - 59e11fb
     - gated SRAM clocks, ports isolated in the flow, chains ordered by clock leaf, HB delay cells for hold; synthesis to GDS, whole sign-off (FAIL: clock slew 64.3 ps on one flop, four-state fault run)
     - +10.1 / 0 (sign-off)
     - +6.1 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,107.8 (42,882 cells)
     - power-recovery
   * - backend 10
     - 59e11fb
     - same, rebuilt from the clock tree with the register moved off a branch net; whole sign-off
     - +3.4 / 0 (sign-off)
     - +5.5 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,106.0 (42,864 cells)
     - power-recovery
   * - release 1.2
     - 59e11fb
     - synthesis to GDS and views from a fresh clone of 7078733, whole sign-off and the release run
     - +3.4 / 0 (sign-off)
     - +5.5 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,106.0 (42,864 cells)
     - release-1.2
   * - 1.2 at 800 ps
     - 59e11fb
     - release 1.2's database timed at 800 ps (``--only timing,power`` of the 1.25 GHz configuration)
     - -85.6 / -5,850 (sign-off)
     - +5.5 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,106.0 (42,864 cells)
     - speed-grade
   * - 11a
     - 59e11fb
     - flow at 800 ps, no clock balance; clock-tree stage
     - -8.4 / -27.4
     - +11.7
     -
     -
     -
     - speed-grade
   * - 11b
     - 59e11fb
     - flow at 800 ps, group balance; synthesis to GDS, both sign-offs (record and views not yet committed)
     - +8.5 / 0 (sign-off, 800 ps)
     - +7.1 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,195.1 (43,712 cells)
     - speed-grade
   * - 11c
     - 603ead2
     - release 1.3 RTL, groups and every leaf balanced to the mean; stopped after global route
     - -22.7 / -240.0 (global route)
     - +14.0
     - 0
     -
     -
     - speed-grade
   * - 11d
     - 603ead2
     - input leaves kept before the mean; global route
     - +3.3 / 0 (global route)
     - +14.0
     - 0
     -
     -
     - speed-grade
   * - backend 11
     - 603ead2
     - setup repaired 30 ps past the SDC; synthesis to GDS, both sign-offs with --record
     - +38.2 / 0 at 800 ps, +82.7 / 0 at 889 ps (sign-off)
     - +5.8 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,166.3 (43,182 cells)
     - speed-grade
   * - 1.2 to global route
     - 59e11fb
     - a fresh clone of 7078733 rebuilt to global route on this machine, for the hold-source trace
       (``make hold-sources`` against run 11's global-route database)
     - +2.4 / 0 (global route)
     - +12.1
     -
     -
     -
     - speed-grade
   * - release 1.3
     - 603ead2
     - synthesis to GDS and views from a fresh clone of 2e5fda2, both sign-offs and both release runs
     - +38.2 / 0 at 800 ps, +82.7 / 0 at 889 ps (sign-off)
     - +5.8 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,166.3 (43,182 cells)
     - release-1.3
   * - 12a
     - 603ead2
     - base with spare cells, first trial (48 spare flops, a third of them on the result path's gates); to
       routing, then the ECO twice
     - +32.7 / 0 at 800 ps (final stage)
     - +3.4 (final stage)
     - 0
     - 0 router
     - 6,246.5 (43,777 cells)
     - base-spares
   * - 12b
     - 603ead2
     - fresh clone of 99b68dc: 64 spare flops on free clocks, five a chain; the ECO and its sign-off at 889 ps
     - -22.9 / -133.5 at 800 ps (final stage); +5.7 at 889 ps (ECO sign-off)
     - +6.3 (final stage)
     - 0
     - 0 router
     - 6,287.3 (44,102 cells)
     - base-spares
   * - release 1.4, first build
     - 603ead2
     - fresh clone of 9c17ae1, fast-forwarded before the tree stage: base with spare cells, the revision B ECO,
       views, four sign-offs and their release runs (68a3a3c)
     - +19.8 / 0 at 889 ps, -11.2 / -81.7 at 800 ps (base sign-off)
     - +6.0 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,270.3 (43,922 cells)
     - base-spares, eco-revision-b, release-1.4
   * - 12c
     - 603ead2
     - fde4db6 in the main checkout with an empty build folder: hold cells sized down after hold repair;
       synthesis to GDS, the ECO, views, four sign-offs and their recording runs
     - +74.3 / 0 at 889 ps, +36.4 / 0 at 800 ps (base sign-off)
     - +6.2 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,267.8 (43,929 cells)
     - base-spares
   * - release 1.4
     - 603ead2
     - fresh clone of 2ea8f53: synthesis to GDS, the revision B ECO, views, four sign-offs and their release
       runs
     - +74.3 / 0 at 889 ps, +36.4 / 0 at 800 ps (base sign-off)
     - +6.2 (sign-off)
     - 0
     - 0 router, 0 DRC
     - 6,267.8 (43,929 cells)
     - base-spares, eco-revision-b, release-1.4
   * - 13
     - 2b93bd7
     - 8449acd in the main checkout with an empty build folder, the ECO's access retry uncommitted: the test-mode
       reset mend, synthesis to GDS, the ECO (one retry), views, four recording sign-offs with 3 mW a macro
     - +65.2 / 0 at 889 ps, +33.6 / 0 at 800 ps (base sign-off); +64.4 and +33.4 on the ECO
     - +8.7 (base), +8.3 (ECO)
     - 0
     - 0 router, 0 DRC
     - 6,323.2 (44,466 cells)
     - test-mode-reset, release-1.5

Eight-lane derivative
---------------------

The runs of ``kalyke_ifs8``, with the same corners and constraints as above.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis
     - 04fdc3b
     - synthesis
     -
     -
     -
     -
     - 9,357.6 (71,931 cells)
     - ifs8-trial-synthesis
   * - p1
     - 04fdc3b
     - tree stage; global route stopped
     - -20.1 / -29.7 (placement)
     - +14.0 (tree stage)
     - 3,620 after three iterations
     -
     - 10,258.3 (placement)
     - ifs8-placement
   * - p2
     - 04fdc3b (frozen)
     - sign-off
     - +24.5 / 0 (placement), -7.8 / -47.9 (sign-off)
     - +8.4 (sign-off)
     - 0
     - 11 router, 0 DRC
     - 10,919.0 (77,182 cells)
     - ifs8-placement, ifs8-first-pass, ifs8-rtl-freeze

Releases
--------

A release is named by its commit on main, and its record says how a fresh clone of that commit was rebuilt
and judged.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - record
   * - 1.0
     - 7ec5ce6
     - release-1.0
   * - 1.1
     - 55efbd2
     - release-1.1
   * - 1.2
     - 7078733
     - release-1.2
   * - 1.3
     - 2e5fda2
     - release-1.3
   * - 1.4
     - 2ea8f53 (first cut 68a3a3c, signed off at 889 ps only)
     - release-1.4
   * - 1.5
     - 5ee15ad
     - release-1.5
   * - 1.6
     - a06ee35
     - release-1.6
   * - 1.7
     - fd2ba76
     - release-1.7
