Runs
====

One row per run that decided something. Setup figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 22 ps of setup uncertainty; before a
clock tree exists, clocks are ideal and hold is not judged. Commits are those
whose files the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - m1-place-1
     - djt_top
     - placement
     - -158.3
     - -259.5
     - not judged
     - not routed
     - not routed
     - 12,532
     - ``flow_m1.rst``
   * - m1-place-2 (commit 90415ce RTL)
     - djt_tile
     - placement
     - +19.3
     - 0
     - not judged
     - not routed
     - not routed
     - 8,390
     - ``flow_m1.rst``
   * - m1-place-2 (commit 90415ce RTL)
     - djt_top
     - placement
     - +50.4
     - 0
     - not judged
     - not routed
     - not routed
     - about 12,500
     - ``flow_m1.rst``
   * - m2-route-1
     - djt_tile
     - GDS
     - +13.9
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 9,116
     - ``flow_m2_tile.rst``
   * - m2-route-1
     - djt_top
     - global route (stopped)
     - -79 after detours
     - not read
     - +6.1 at the tree
     - 2,127 tracks on 1,747 edges
     - not routed
     - about 14,000
     - ``flow_m2_top.rst``
   * - m2-route-2 (east zone widened)
     - djt_tile
     - GDS, sign-off run
     - +11.5
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 9,100
     - ``flow_m2_tile_signoff_fixes.rst``
   * - m2-route-2 (east zone widened)
     - djt_top
     - GDS
     - +4.5
     - 0
     - +10.3 (FF)
     - 19 gcells one track over the reserve
     - 0
     - 14,299
     - ``flow_m2_top_east_zone.rst``
   * - m2-route-3 (frozen RTL, commit c44a539)
     - djt_tile
     - GDS, sign-off run
     - +16.5
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 9,055
     - ``signoff_m2.rst``
   * - m2-route-3 (pins off M7, commit 22fc4ca)
     - djt_top
     - GDS
     - +7.9
     - 0
     - +8.9 (FF)
     - 5 gcells one track over the reserve
     - 0
     - 14,977
     - ``signoff_m2.rst``
   * - m2-route-4 (AXI slave fix, commit 45b7dc1)
     - djt_top
     - GDS, whole sign-off run
     - +12.4
     - 0
     - +7.0 (FF)
     - 1 gcell edge one track over the reserve
     - 0
     - 15,303
     - ``signoff_m2.rst``
   * - m2-route-5 (scan enable tree, commit aa411a9)
     - djt_top
     - GDS, whole sign-off run (FAIL: clocks, levels)
     - +13.5
     - 0
     - +9.9 (FF)
     - 1 gcell edge one track over the reserve
     - 0
     - 14,996
     - ``signoff_m2.rst``
   * - m3-route-1 (flow closure fixes, commit 3ad9b0d)
     - djt_tile
     - GDS, whole sign-off run
     - +18.2
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 9,020
     - ``closure_m3.rst``
   * - m3-route-1 (flow closure fixes, commit 3ad9b0d)
     - djt_top
     - GDS, sign-off groups
     - +15.6
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 14,753
     - ``closure_m3.rst``
   * - m3-route-2 (join rework, commit e6916b3)
     - djt_tile
     - GDS, whole sign-off run
     - +17.4
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 8,857
     - ``closure_m3.rst``
   * - m3-route-2 (join rework, commit e6916b3)
     - djt_top
     - GDS, sign-off groups rtl and slack
     - +10.3
     - 0
     - +9.5 (FF)
     - 3 gcell edges one track over the reserve
     - 0
     - 15,134
     - ``closure_m3.rst``
   * - m3-signoff-3 (commit 0c72f3f, layouts of 3ad9b0d)
     - djt_tile
     - GDS, whole sign-off run: SIGNOFF PASS
     - +19.2
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 9,025
     - ``closure_m3.rst``
   * - m3-signoff-3 (commit 0c72f3f, layouts of 3ad9b0d)
     - djt_top
     - GDS, whole sign-off run: 28 passed, clocks failed on a stale pending row
     - +15.6
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 14,757
     - ``closure_m3.rst``
   * - m3-signoff-4 (clean ``make signoff``, commit 5daa1a5)
     - djt_tile
     - GDS, whole sign-off run: SIGNOFF PASS; release run: SIGNOFF PASS
     - +19.2
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 9,025
     - ``closure_m3.rst``
   * - m3-signoff-4 (clean ``make signoff``, commit 5daa1a5)
     - djt_top
     - GDS, whole sign-off run: stopped in the constraint audit, 18 checks passed, none failed
     - not reported (run stopped)
     - not reported
     - not reported
     - 0
     - 0
     - 14,757
     - ``closure_m3.rst``
   * - m3-cand-1 (join, fourth round, commit 984f613)
     - djt_tile
     - GDS (flow only, not signed off)
     - +13.4
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 9,156
     - ``closure_m3.rst``
   * - m3-cand-1 (join, fourth round, commit 984f613)
     - djt_top
     - global route: one gcell edge over, stopped
     - +15.9
     - 0
     - +8.1 (FF)
     - 1 gcell edge one track over
     - not routed
     - 14,537
     - ``closure_m3.rst``
   * - m3-signoff-5 (clean ``make signoff``, commit fc70665)
     - djt_tile
     - GDS, whole sign-off run: SIGNOFF PASS
     - +19.2
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 9,025
     - ``closure_m3.rst``
   * - m3-signoff-5 (clean ``make signoff``, commit fc70665)
     - djt_top
     - GDS, whole sign-off run: SIGNOFF FAIL on levels alone (the tile's report was not in the run's copy), 27 checks passed
     - +15.6
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 14,757
     - ``closure_m3.rst``
   * - m3-mutants (mutant and bench checks only, commit 9829492)
     - djt_tile
     - function: mutants 27 of 30 and 20 of 20 (26 of 30 on 7a4f6a1), bench 10 of 10
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``mutants_m3.rst``
   * - m3-mutants (mutant and bench checks only, commit 9829492)
     - djt_top
     - function: mutants 26 of 30 and 16 of 20 (15 of 20 on 7a4f6a1), bench 10 of 10
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``mutants_m3.rst``
   * - m3-mends (commit 02c6474)
     - djt_tile
     - routed, sign-off whole run unfinished (19 checks passed, none failed)
     - +19.6
     - 0
     - +7.4
     - none
     - 0
     - 7,270
     - ``defects_m3.rst``
   * - m3-mends (commit 02c6474)
     - djt_top
     - routed, sign-off timing checks only
     - +14.3
     - 0
     - +9.6
     - 4 gcell edges at capacity, none over (listed)
     - 0
     - 9,136
     - ``defects_m3.rst``
   * - m4-top (merger queue entries as registers, second setup repair at the global route, commit 2af53df)
     - djt_top
     - GDS, sign-off in groups: every check that ended passed (logic, slack 42 of 42, layout, lvs, function with mutants 14 of 20 in control, levels)
     - +18.4
     - 0
     - +9.6
     - 3 gcell edges at capacity, none over (listed)
     - 0
     - 9,136
     - ``signoff_m4.rst``
   * - m4-signoff (tile layout of 02c6474, RTL and bench of commit d217b0b)
     - djt_tile
     - GDS, whole sign-off run: SIGNOFF PASS
     - +19.6
     - 0
     - +7.4
     - none
     - 0
     - 7,270
     - ``signoff_m4.rst``
   * - m5-tile (second round of mends, commit b25b048)
     - djt_tile
     - GDS, sign-off in groups: logic, slack 30 of 30 (+17.0, +7.2), electrical, parasitics, corners, constraint audits, clocks, placement, grid, lvs and routing passed; function, drc, power and ir stopped unfinished
     - +13.6
     - 0
     - +7.2
     - none
     - 0
     - 7,419
     - ``defects_m5.rst``
   * - m5-top (second round of mends, commit b25b048)
     - djt_top
     - GDS, sign-off in groups: logic, slack 42 of 42 (+27.2, +7.0), electrical, parasitics and corners passed; function, constraint audits, clocks and the layout checks stopped unfinished
     - +26.9
     - 0
     - +7.0
     - 1 gcell edge one track over, 3 at capacity (listed)
     - 0
     - 9,024
     - ``defects_m5.rst``
   * - m5-tile-2 (first step into a jump, layouts made from commit 5c9659d)
     - djt_tile
     - GDS, whole sign-off run: SIGNOFF PASS (27 passed)
     - +33.1
     - 0
     - +7.5
     - none
     - 0
     - 7,411
     - ``defects_m5.rst``
   * - m5-top-2 (first step into a jump, layouts made from commit 5c9659d)
     - djt_top
     - GDS, sign-off in groups (no whole run): logic, slack 42 of 42 (+22.2, +9.7), electrical, parasitics, corners, function (mutants 26 of 30 and 14 of 20), layout checks but drc, lock and levels passed; constraint audits and clocks stopped unfinished; drc not run
     - +23.3
     - 0
     - +9.1
     - 1 gcell edge one track over, 2 at capacity (listed)
     - 0
     - 9,024
     - ``defects_m5.rst``
   * - m5-top-3 (whole sign-off run on the layout of m5-top-2)
     - djt_top
     - GDS, whole sign-off run stopped unfinished in the scan shift audit: 20 checks passed (drc 3 of 3 among them), none failed; sdc, constrained, exceptions, clocks, power, ir, routing and levels without a verdict
     - +23.3
     - 0
     - +9.1
     - 1 gcell edge one track over, 2 at capacity (listed)
     - 0
     - 9,024
     - ``defects_m5.rst``
   * - m6-tile (third round of mends, layouts made from commit 526af4c)
     - djt_tile
     - GDS, whole sign-off run on the bench of a3842a4: SIGNOFF PASS, 27 checks (slack 30 of 30, drc 0, coverage 99.8% and 98.4%, mutants 26 of 30 and 20 of 20, IR 0.60%)
     - +15.2
     - 0
     - +7.5
     - 1 gcell edge one track over (listed)
     - 0
     - 7,471
     - ``defects_m6.rst``, ``mutants_m6.rst``
   * - m6-top (third round of mends, layouts made from commit 526af4c)
     - djt_top
     - GDS, sign-off in groups: size, structure, equiv, rtl, crossings, electrical, parasitics, slack 42 of 42 (+9.3, +9.4), corners, design, grid, placement, lvs, macros, bench, coverage, mutants (27 of 30, 15 of 20), gatesim and levels passed; routing, power, ir (1.78%) and drc (448 windows) passed; constraint audits and clocks not ended (tool row)
     - +9.1
     - 0
     - +9.5
     - 1 gcell edge one track over (listed)
     - 0
     - 9,202
     - ``defects_m6.rst``, ``mutants_m6.rst``
   * - m7-tile (fourth round of mends, layouts made from commit bb9c0c0)
     - djt_tile
     - GDS, the same as m6-tile's; whole sign-off run on the bench of d51022e: SIGNOFF PASS, 27 checks (slack 30 of 30, drc 0, coverage 99.8% and 98.4%, mutants 26 of 30 and 20 of 20, IR 0.60%)
     - +15.2
     - 0
     - +7.5
     - 1 gcell edge one track over (listed)
     - 0
     - 7,471
     - ``defects_m7.rst``, ``mutants_m7.rst``
   * - m7-top (fourth round of mends, layouts made from commit bb9c0c0)
     - djt_top
     - GDS, sign-off in groups: size, structure, equiv, rtl, crossings, electrical, parasitics, slack 42 of 42 (+7.4, +10.0), corners, drc (448 windows), design, bench, coverage and mutants (27 of 30, 15 of 20) passed; grid, placement, lvs, macros, gatesim (24 of 24), levels, routing, power and ir (0.64%) passed; constraint audits and clocks not run (tool row)
     - +7.6
     - 0
     - +10.0
     - 162 gcell edges one track over (listed)
     - 0
     - 9,370
     - ``defects_m7.rst``, ``mutants_m7.rst``
   * - m8-tile (fifth round of mends, layouts made from commit a6ec943)
     - djt_tile
     - GDS, the same as m7-tile's; whole sign-off run on the files of 459f398: SIGNOFF PASS, 27 checks (slack 30 of 30, drc 0, coverage 99.8% and 98.4%, mutants 26 of 30 and 20 of 20, IR 0.60%)
     - +15.2
     - 0
     - +7.5
     - 1 gcell edge one track over (listed)
     - 0
     - 7,471
     - ``defects_m8.rst``
   * - m8-top (fifth round of mends, layouts made from commit a6ec943)
     - djt_top
     - GDS, sign-off in groups: size, structure, equiv, rtl, crossings, electrical, parasitics, slack 42 of 42 (+16.9, +1.8), corners, placement, grid, lvs, macros, drc (448 windows), routing, power, ir (0.69%), levels, design, bench, coverage, mutants (27 of 30, 15 of 20) and gatesim (24 of 24) passed; constraint audits and clocks not ended (tool row)
     - +15.8
     - 0
     - +3.5
     - 87 tracks over on 86 gcell edges (listed)
     - 0
     - 9,470
     - ``defects_m8.rst``
