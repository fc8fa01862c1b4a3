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
