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
apart and leaves the join FIFOs' registers unpaired. The equivalence checker proves the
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
name; the equivalence checker proves the current routed top equal to the current RTL. Timing,
power, IR drop, routing, DRC and mutants of this run were still going, so the
top has no verdict yet. The top's ``levels`` check will stay open until the
tile's run is recorded and passes.

Second whole run of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was laid out again on commit 45b7dc1 (the AXI slave fix) against
the tile of commit c44a539, and run whole with ``-j 5`` and ``--record``
and was stopped after four and a half hours, unfinished. By then it had
judged these checks::

    PASS  lock, size, structure (7 of 7), design, equiv (6 of 6), bench (14 of 14),
          placement, coverage, crossings, gatesim (20 of 20), grid, lvs, macros (11 of 11),
          parasitics, corners, drc, power (4 of 4)
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row djt_top:mutants:all: remove the row
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 211 pins over; worst load_slew59602/A 0.4323 ns (at most 0.32),
            u_results.g_tile[2].far_data_q[6]/SE 0.4323 ns (at most 0.32)
            (the same at TT with 2 pins, and in scan_shift)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.003553 ns (at least 0), trk_xid[2] to u_track_feeder.xid0_q[2]/D;
            1 of 42579 endpoints miss, by 0.003553 ns in all

Its constraint audit (the input to exceptions, clocks, constrained and sdc)
took 95 minutes in functional mode at SS and was still running in scan
shift mode, and routing, rtl and ir had not reported. Those checks have no
verdict on this layout, and the run wrote no record.

Mutants. 26 of 30 in the main draw and 15 of 20 in the control draw were
caught, which meets both bars (26 and 14). Mutant 18 of the AXI slave is now
caught by the new response monitor of ``reset_axi``. The only failure was
the pending row that said otherwise, and the row is gone.

Slew. All 211 pins sit on the ``scan_en`` buffer tree. The flow reads the
functional constraints, where ``scan_en`` is held at 0 by case analysis, so
our timer gave those nets no slew and repair never touched them. With the
case analysis lifted, the router's own extraction showed the same pins at up
to 477 ps. Since commit aa411a9 the top's flow lifts it around every slew
repair, and keeps a fifth of the slew limit in hand at global route.

Setup. The one miss is an input port path through two hold cells
(``HB1xp67``, 76 and 96 ps) to a feeder register, 3.6 ps short where our own
report after routing gave the whole design +12.4 ps. Since commit aa411a9
the global route and routed repairs keep 10 ps of setup in hand.

Layout of commit aa411a9
~~~~~~~~~~~~~~~~~~~~~~~~

The flow change gave setup +13.5 ps, hold +9.9 ps, 136,552 cells and 0 DRC
markers in our own report, and no slew violator with ``scan_en`` free. While
the whole run above was still going, the layout's checks ran as sign-off
groups with ``--only`` (no verdict of sign-off comes from such runs)::

    PASS  parasitics, electrical (13 of 13), slack (42 of 42)
          figures: setup_slack_ns=0.00254 hold_slack_ns=0.009606
    PASS  size, structure, design, equiv, grid, gatesim, crossings, power,
          lvs, drc, placement, macros, corners, ir, routing
    OPEN  rtl          5 of 6 items passed
            fail registers: 2350 of 17543 registers' next states differ from the RTL:
            u_output.u_merger.capture_words[1003], ... [open: the pending row]
          note: 168 registers of the final netlist have no partner: u_output.u_merger.g_tile[1].u_queue.first_q[0][84], ...

The register check pairs registers by name and does not pair the merger's
capture words and queues. The equivalence checker proves this routed top equal to the RTL
with registers free (``make equiv-top``, PASS), so the row
``djt_top:rtl:registers`` stays. The RTL is the same as in the whole run
above, so its bench, coverage and mutant results hold for this layout too.
The constraint audit groups (exceptions, clocks, constrained, sdc) have not
been judged on either layout of the top this session, and the top has had
no whole run on this layout.

Third whole run of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were rebuilt from commit ab510fd (``make -B tile top handoff``,
8 threads): the tile's DEF and netlist came out byte for byte equal to those
of its passing run, and the top matched the layout of commit aa411a9 (setup
+13.5 ps, hold +9.9 ps, 136,552 cells). The top then ran whole with ``-j 8``
and ``--record`` from 21:39 to 02:02 UTC (4 h 22 min)::

    PASS  lock, size, structure (7 of 7), design (14 of 14), bench (14 of 14),
          equiv (6 of 6), coverage, placement, gatesim (20 of 20), lvs, mutants,
          crossings, grid, drc, macros (11 of 11), parasitics, electrical (13 of 13),
          slack (42 of 42), corners (11 of 11), power, exceptions, constrained (19 of 19),
          sdc (21 of 21), ir, routing (6 of 6), goals
    N/A   frozen, rebuilt, antenna, faults, record
    OPEN  rtl          5 of 6 items passed
            fail registers: 2350 of 17543 registers' next states differ from the RTL [open]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 62.045 ps (at most 60), u_output.u_formatter.record_valid_q[1]/CLK;
            10 of 17454 pins over
            fail slew/scan_shift/TT: the same
    FAIL  levels       0 of 1 items passed
            fail djt_tile: no run of its own has judged this GDS
    SIGNOFF FAIL djt_top (not signed off): 26 passed; failed: clocks, levels; open: rtl

Figures (``runs/signoff.csv``): setup slack +2.5 ps, hold slack +9.6 ps,
85,560 timed endpoints, power 102.0 mW in the command's own workload, cell
area 15,000 um2, wire length 1,568 mm, clock insertion 583 ps and skew 55.6
ps over the top's own registers, IR drop 0.77%, 0 router violations, lines
99.5% and branches 98.2% covered, mutants 26 of 30 and 15 of 20 caught. The
constraint audit took 89 minutes in scan shift mode and 88 in functional
mode, one after the other.

Clock slew. The ten pins are all the register clock pins of one leaf buffer,
``clkbuf_leaf_114_clk`` (``BUFx6f``, 13 pins), that clocks the output
formatter's control flops. A single-corner TT report of that net gives
62.0 ps with the command's parasitics and 59.5 ps with the flow's own SPEF:
sign-off sets the cut layers' resistances before it extracts, and the flow's
extraction does not. Clock tree synthesis thus kept no margin under the
60 ps limit. The flow's summary of the same layout gives 47.4 ps as the
worst TT clock slew at the registers, which does not agree with the 59.5 ps
of a single-corner report on the same SPEF; that figure of the summary is
not to be trusted until the cause is found. Fix for the next layout: the
flow's extraction sets the cut resistances as sign-off does, and the clock
tree is repaired against a slew target below 60 ps. Until then the row
``djt_top:clocks:slew/*/TT`` stands in ``signoff/pending``.

Levels. The rebuild made a new tile GDS: its DEF is unchanged, but the GDS
merge writes the time of writing into the file, so the GDS's bytes differ
from those of the tile's passing run, and ``levels`` found no tile run on
this GDS. The merge's time stamps are an open weakness of the flow.
The tile then ran whole again on the rebuilt GDS (``-j 8``, ``--record``,
34 minutes)::

    PASS  lock, placement, size, structure, grid, design, crossings, lvs, parasitics,
          electrical, slack (30 of 30), corners, equiv, routing, coverage, exceptions,
          constrained, clocks (10 of 10), sdc, rtl (6 of 6), bench (13 of 13),
          gatesim (20 of 20), drc, mutants, power, ir
    N/A   frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS djt_tile: 26 passed

with the same figures as before (``runs/signoff.csv`` unchanged), and the
top's ``levels`` alone (``--only levels``) then passed, 1 of 1. The top's
whole run is not repeated for it, so its verdict stays as above.

Further DRC draws. The drc check runs its deck on a draw of windows (36 of
the tile's 144, 448 of the top's 2240). ``--only drc`` with ``--seed`` 2 to
5 at the tile and 2 to 3 at the top passed each time (3 of 3 items); the
draws may overlap, so the share of windows judged is not known.
