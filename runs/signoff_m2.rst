First whole sign-off runs
=========================

Both levels were run whole with the sign-off command on the layouts of
commit 1b76d1b: the tile with ``-j 4`` in 53 minutes, then the top with
``-j 3`` and ``--record``. Each run read the RTL of the working tree at its
start, so the top's run compared a layout from before the merger fix of
commit 993be55 with the fixed RTL.

Tile
----

The first tile run, on the layouts of commit e933c00, failed parasitics,
lvs, drc, electrical, slack, power, ir and rtl. The causes and fixes are in
``flow_m2_tile_signoff_fixes.rst``: flop names that the timer could not find
in the SPEF, a GDS older than its DEF, two ports without a buffer, and hold
misses that came from the missing parasitics. The second run gave::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        30 of 30 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  rtl          4 of 5 items passed
            fail registers: 312 of 13384 registers' next states differ from the RTL: u_marker_pipe.active_q[1], ...
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL djt_tile (not signed off): 25 passed; failed: rtl, record

The register check pairs the marker pipeline's unpacked arrays one stage
apart and leaves the join FIFOs' registers unpaired. eqcheck proves the
routed tile equal to the RTL at every output and every register's next state
(``equiv_m2.rst``), so those modules are listed under ``[[retimed]]``. A
later ``--only rtl`` run passed with that list (7 of 39,793 points rest on
random cycles). The record row needs a whole run with ``--record``, which
has not been made yet.

Figures of the second run: setup slack +15.5 ps, hold slack +7.4 ps, power
35.9 mW, die 12,574 um2, cell area 9,092 um2, wire length 293 mm.

Third run, on the tile of commit c44a539 (the frozen RTL), whole with
``--record`` in 25 minutes::

    PASS  lock, placement, size, structure, grid, design, crossings, equiv,
          electrical, parasitics, slack (30 of 30), corners, lvs, bench (13 of 13),
          coverage, drc, routing, mutants, rtl (6 of 6), exceptions,
          constrained, clocks, sdc, gatesim (20 of 20), power, ir
    N/A   rebuilt, frozen, antenna, macros, levels, goals, faults
    FAIL  record       fail pending/*: nothing fails under the pending row djt_tile:record: remove the row
    SIGNOFF FAIL djt_tile (not signed off): 26 passed; failed: record

The run wrote its figures to ``runs/signoff.csv``: setup slack +20.3 ps,
hold slack +6.9 ps, power 36.2 mW, 45,456 synthesized cells, die 12,574 um2,
cell area 9,060 um2, wire length 285 mm, 544 cones a crossing. Its only
failure was the pending row that the record itself closed, and the row is
now gone, so the tile has passed every check that the command makes but has
not had the whole run since that gives SIGNOFF PASS.

Fourth run, the same layouts, whole with ``--record`` and ``-j 4`` in 56
minutes (it shared the machine with a top layout and the project's checks).
It started on commit aaf8f8f. The testbench and the top's RTL changed during
the run (commits 35ee954 and 45b7dc1), but no file of the tile's RTL did::

    PASS  lock, placement, size, structure, design, grid, lvs, equiv, crossings,
          parasitics, electrical, slack (30 of 30), corners, routing, rtl (6 of 6),
          power, ir, bench (13 of 13), coverage, exceptions, clocks, constrained,
          sdc, drc, gatesim (20 of 20), mutants
    N/A   rebuilt, frozen, antenna, macros, levels, goals, faults, record
    SIGNOFF PASS djt_tile: 26 passed

Its figures equal the third run's, and ``runs/signoff.csv`` did not change.
The drc check ran its deck on 36 of the tile's 144 windows, as it does by
default, and did not judge 16,796 markers in 12 rules that stock blocks
break too.

Top
---

The top's whole run had not ended when this record was written, after 94
minutes. The checks that had ended::

    PASS  size, design, equiv, placement, coverage, bench, grid, gatesim,
          lvs, macros, crossings
    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
            s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  rtl          5 of 6 items passed
            fail registers: 2350 of 17534 registers' next states differ from the RTL:
            u_output.u_merger.capture_words[1003], ...

The four address bits are ignored by design, because the registers are word
aligned; they are now listed under ``[[allow]]``, and ``--only structure``
passes (7 of 7). The register check compared a layout from before the
merger fix with the fixed RTL, and it pairs the merger's queue registers by
name; eqcheck proves the current routed top equal to the current RTL. Timing,
power, IR drop, routing, DRC and mutants of this run were still going, so the
top has no verdict yet. The top's ``levels`` check will stay open until the
tile's run is recorded and passes.
