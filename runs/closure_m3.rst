Closure, part 1: flow against sign-off, clock slew, register names, rebuilds, ECO
==================================================================================

This record covers the flow changes between commit 8d71313 and commit
6f72acb, and the layouts built on the way. All layout runs used 6 or 8 threads; sign-off runs
used ``-j 4``. Setup is at SS, hold at FF, clock slew at the register clock
pins at TT.

Flow against sign-off
---------------------

On the top of aa411a9 the flow's stage summary read setup 11 ps better than
sign-off. We traced the gap to three causes.

* The flow timed all three corners in one session and read the constraints
  before any parasitics. The port budgets count from the register at the mean
  clock arrival, which the constraints' helper picks while the constraints are
  read. With bare wires the registers near the mean all lie within 3 ps of
  each other, and once the wires were extracted the chosen one sat 11 to 20
  ps away from the mean. Sign-off reads the SPEF first and then the
  constraints, at one corner a session.
* The layout tool's own extraction already counts the cut layers'
  resistances (its SPEF did not change when we set them, and its total
  resistance on the tile was within 2% of OpenROAD's with the cut values set).
  It differs from sign-off's OpenROAD extraction in capacitance: 5% less on the
  leaf net that failed, and 9 ps of setup on the top's worst input path, which
  runs through a chain of hold cells.
* The flow's summary value of 47.4 ps for the worst clock slew came from the
  layout before aa411a9 (139,464 cells, ``make_top2`` log of that build). The
  summary of aa411a9's own layout (136,552 cells) gave 59.5 ps, equal to a
  single-corner report on the same SPEF. So the summary reads the right pins at
  the right corner. The earlier record paired the figure with the wrong layout.

The fixes: every stage after the tree reads its parasitics (placement or
global-route estimates, or a SPEF) before the constraints; the ECO stage and
the final timing take OpenROAD's extraction with the kit's rules and the cut
resistances set, as sign-off extracts (``flow/lib/extract.tcl``); and after
the final stage each corner is timed in a session of its own
(``flow/lib/corner_timing.tcl``, ``6_final_corners.rpt``). The flow also sets
the cut resistances before each of its own extractions, which only
OpenROAD's extractor reads.

.. list-table:: Flow and sign-off on the same layout (top level)
   :header-rows: 1

   * - Layout
     - Flow: setup / hold / clock slew (ps)
     - Sign-off: setup / hold / clock slew (ps)
   * - aa411a9: stage summary, three corners a session, the tool's extraction
     - +13.5 / +9.9 / 59.5
     - +2.5 / +9.6 / 62.0
   * - tree fixes only (trees below), same flow timing
     - +10.5 / +10.2 / 25.7
     - -3.8 / +10.0 / not run
   * - all fixes: the flow of commit dcd9d91 on the RTL of 49125bc
     - +1.4 / +9.9 / 24.8 (one corner a session, OpenROAD's SPEF)
     - +1.5 / +9.9 / see below

The last row's sign-off run was ``--only slack,clocks``: slack 42 of 42
passed (1,883 s). The tile's single-corner figures on the same flow were
+20.7 / +5.2 / 24.0 ps; the tile's own sign-off was not rerun on that layout.

Clock slew
----------

All ten pins over the limit hung on one leaf, ``clkbuf_leaf_114_clk``, which
besides its 12 formatter flops also drove the clock buffers of two SRAMs, 110
and 90 um away, that the clock stage had hung on the nearest ungated leaf.
The next worst leaf of the whole top was at 28.0 ps. Each SRAM now gets a
branch of its own: a buffer beside the leaf, fed from the leaf's input, and
one beside its pin, so its latency stays as before. The trees are built with
a sink slew bound of 60 ps at SS, which keeps the registers near 40 ps at
TT. The clock stage, the routing stage and the TT session after the final
stage fail above 55 ps at TT.

Worst TT clock slew at the top went from 59.5 ps (flow) and 62.0 ps
(sign-off) to 24.8 ps (flow) on the layouts of this record. The tile's worst
was 24.2 ps before and 22.8 ps after.

Register names
--------------

A small case of our own (register arrays like the marker pipeline's and the
merger's queues: a whole unpacked array, rows with a base index of 12, an
array whose element 0 is a wire) showed the cause. The register check reads
the RTL with a reader that counts a whole array as one vector with element 0
highest, and counts memory rows from bit 0; synthesis named them by element.
The marker pipeline's stages so paired in mirror order, and the merger's
``first_q[0][12..83]`` paired with the wrong bits while ``[84..95]`` had no
partner. The check itself pairs correctly named registers correctly, and the
layout's renaming of '$' names played no part (the same points with and
without it).

Synthesis now names array bits as that reader does, and the equivalence
reference likewise (``tools/README.rst``). Four unpacked arrays that only
constant indexes reach (``valid_q``, ``lag_q``, ``reached_q`` in the tile
front, ``cell_time_q`` in the lane) are declared packed, since synthesis
joins their rows in a way the installed reader does not; the netlist of the
changed RTL passed the register check against the old RTL (39,945 of 39,946
points proved, one on random runs).

.. list-table:: Register check (``signoff run --only rtl``), nothing listed under [[retimed]]
   :header-rows: 1

   * - Case
     - Before
     - After
   * - Small case
     - FAIL: 620 of 1,424 differ, 49 without a partner
     - PASS: 1,398 proved, 26 on random runs
   * - Tile, floorplan netlist
     - FAIL: 313 of 13,384 differ
     - PASS: 13,280 of 13,280 (85 s)
   * - Top, routed layout of commit b5c7b43
     - FAIL: 2,350 of 17,543 differ, 168 without a partner (aa411a9)
     - PASS: 6 of 6 items (121 s)

``make equiv-tile`` and ``make equiv-top`` pass on the new netlists (11 + 6 s
and 12 + 2 s).

Rebuilds
--------

The GDS merge wrote the time of writing into the library and every cell
header, and OpenROAD's SPEF carries a ``*DATE`` line. Both are now written
without them. Two builds of the tile from an empty folder at 6 threads then
gave the same bytes in every output: the synthesized netlist, each stage's
DEF, the ECO's database, ``final.def``, ``final.gds``, ``final.v``,
``final_pg.v``, ``final.sdc``, ``6_final.odb``, the LEF and the three Liberty
views, and ``final.spef`` once its date line was dropped (two extractions after
the fix were identical). The same comparison of two top builds at 4 threads
found only the GDS different before the merge fix and nothing after it.

ECO stage
---------

``flow/BLOCK/eco.tcl`` runs on the routed database with OpenROAD's SPEF of it
and repairs setup below 5 ps at SS, hold below 3 ps at FF, slew, load and
fanout misses and clock slew over 55 ps at TT, then routes the touched nets
again. On the layouts of this record it found nothing to fix at either level
(top: +15.9 ps, +8.9 ps, 24.8 ps) and passed the database through. On a
damaged copy of the tile (167 SLVT cells on the worst paths swapped to LVT,
four leaf buffers cut to BUFx2: setup -81.4 ps, hold -13.8 ps, 103 clock
pins over 55 ps) it added 984 hold cells, resized 148 cells and rerouted 2,451
nets in 35 s, ending at +4.3 ps, +7.9 ps and 47.1 ps with no DRC marker. On the
top of aa411a9 it resized ``clkbuf_leaf_114_clk`` to BUFx8 and brought the
worst clock slew from 59.5 to 49.9 ps. Its fallback for a router stop on a
pin without access was not exercised.

Global route overflow
---------------------

The overflowing gcell edges lie in the strips along the tiles' outer edges,
beside the result pins of tiles 3 and 7, and in the SRAM channel at SRAM 1's
pin edge. One 20 x 16 um window below tile 7 held about 1,100 cells, 470 of
them hold cells on the tile interface paths, beside the feeder and result
capture flops, where the cone and result buses also run.

.. list-table:: Attempts (top, edges over the reserve after the last global route)
   :header-rows: 1

   * - Change
     - Edges
   * - none (placement density 0.70, reserve 10% on M2 to M4)
     - 10
   * - placement density 0.60
     - 5
   * - density 0.60 and a free site either side of each hold cell
     - 11
   * - density 0.60 and the M5 straps at twice the pitch
     - 10
   * - density 0.60 and a reserve of 5% on M4
     - 2

Density 0.60 stays; the padding, the strap pitch and the smaller reserve do
not. With the register naming fix the top's netlist changed, and its next
layout ended global routing with no overflow. Whether that holds on later
netlists is open.

What was not run
----------------

No whole sign-off run is in this record. The tile's sign-off was not rerun on
the changed flow, and DRC, LVS and the constraint audit were not rerun at
either level.

Tile whole run
--------------

On the tile's layout of commit 3ad9b0d (the register-name fix, the packed
arrays and all flow changes; 56,382 cells, 75.2% utilization), one whole run
with ``-j 8 --record`` took 37 minutes::

    PASS  lock, placement, size, structure, design, lvs, equiv, electrical, parasitics,
          corners, slack (30 of 30), grid, crossings, rtl (5 of 5, nothing listed),
          routing, exceptions, clocks (10 of 10), constrained, sdc, bench (13 of 13),
          coverage, drc, gatesim (20 of 20), mutants, power, ir, goals
    N/A   frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS djt_tile: 27 passed

Setup +19.2 ps, hold +7.6 ps, clock slew 22.9 ps at TT (the flow read 22.8),
IR drop 0.56%, lines 100% and branches 98.5% covered, mutants 26 of 30 and 20
of 20 in control, 36.5 mW in the command's workload. The DRC deck ran on 36 of
the 144 windows. ``make checks`` on the same layouts of both levels passed:
flat setup +18.2 ps (SS) and hold +7.5 ps (FF), scan shift +147.7 and +7.5 ps,
skew 44.6 ps (SS), insertion 581.5 ps (SS), idle 8.6% and quarter load 34.2% of
396.8 mW at TT, 96.1% of flops gated, 7.8% SLVT.

Power reports
-------------

``make power-reports`` on the routed netlists and SPEF of the layouts of
commit 3ad9b0d (the same netlists as the layout checked above), 13 minutes
27 seconds; a second run gave the same figures. The summary
(``build/power/summary.rpt``)::

    djt_top power, routed, TT, from the testbench runs workload, quarter and idle
    
    Load      Window (ns)   Cycles   Pins   Clock    Regs    Comb   Tiles     Top   Cells   SRAMs   Total  Ratio  Limit  Verdict
    workload  147 to 995      1154  99.6%   84.05  208.70  104.01  358.57   38.19  396.76   40.00  436.76                
    quarter   147 to 995      1154  99.6%   37.94   64.69   33.13  116.96   18.81  135.77   40.00  175.77  34.2%    40%  PASS
    idle      147 to 1071     1257  99.6%   21.28   10.35    2.35   26.49    7.49   33.98   40.00   73.98   8.6%    15%  PASS

The standard-cell figures equal those of ``make check-power`` on the same
layouts. The two refusal tests of ``make test-power-reports`` (a dump with no
activity, a missing tile SPEF) each ended with a non-zero exit and no report.
The SRAM figure is a fixed estimate at every load, clocks are ideal, and one
seed and one window serve each load.

Join rework and the layouts of commit e6916b3
---------------------------------------------

The join was reworked for the failing latency runs (``doc/design_review.rst``
has both reviews). On its RTL every run of ``tests/run_bench.sh`` passes but
two: 16 tests with seed 1, and ``offsets_loss``, ``offsets_heavy_loss``,
``orphan_burst`` and ``orphan_burst_long`` with seeds 2, 3, 4 and 11, all at
28 cycles or less::

    offsets_heavy_loss PASS    0.7 s  worst_latency_cycles 28 records_checked 44 readouts_checked 16
    orphan_burst PASS    2.5 s  worst_latency_cycles 28 records_checked 111 readouts_checked 48
    orphan_burst_long PASS    2.3 s  worst_latency_cycles 28 records_checked 111 readouts_checked 48
    crossing_jump FAIL worst_latency_cycles 158
    orphan_follower FAIL worst_latency_cycles 32
    late_track_loss PASS worst_latency_cycles 24

``crossing_jump`` fails the same way on the join before the rework, and
``orphan_follower`` improved from 34 headers over the limit with lost pairs
to two headers at 32 cycles. Both are listed misses.

The tile grew from 45,000 to 47,700 synthesized cells and routes at 73.9%
(69.3% placed, under the floorplan check's 73.0%). With the reworked tile's
views the top's timing-driven first placement drew the merger queue flops of
tile 4 between tiles 6 and 7, and the queue's enable missed setup by 54 ps
after placement and 93 ps after the tree. A first placement by wire length
alone (the second, after the port buffers, stays timing-driven) gave +56 ps
after placement. An inclusive region for the output path in the east zone
was tried first and broke placement (-3.2 ns), so it was dropped. Global
routing now ends three gcell edges one track over the reserve, and the row
is back in ``signoff/pending``.

.. list-table:: Flow figures, one corner a session (ps)
   :header-rows: 1

   * - Layout
     - Tile setup / hold / clock slew
     - Top setup / hold / clock slew
     - Top overflow
   * - commit 3ad9b0d
     - +18.2 / +7.5 / 22.8
     - +15.6 / +8.9 / 24.8
     - 0
   * - commit e6916b3 (with the flow of 244e5fa)
     - +17.4 / +4.6 / 23.6
     - +10.3 / +9.5 / 25.3
     - 3 edges

On the top the ECO stage found setup at +0.2 ps on sign-off's extraction,
below its 5 ps target, resized 14 cells (input buffers and flops of the track
feeder) and routed their nets again; the final figure is +10.3 ps.

Sign-off on the layouts of commit e6916b3
-----------------------------------------

The tile's whole run (``-j 8 --record``, 43 minutes)::

    PASS  lock, placement, size, structure, design, lvs, equiv, electrical, parasitics,
          corners, slack (30 of 30), crossings, grid, exceptions, constrained, clocks,
          sdc, routing, rtl (5 of 5, nothing listed), coverage, bench (13 of 13), drc,
          gatesim (20 of 20), power, ir, mutants, goals
    SIGNOFF PASS djt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, faults, record

Setup +17.9 ps and hold +3.6 ps (the flow read +17.4 and +4.6 ps), clock slew
23.7 ps at TT, IR drop 0.54%, lines 98.4% and branches 96.6% covered (the
uncovered lines include the join's track-side skip), mutants 27 of 30 and 20
of 20 in control, 36.8 mW in the command's workload.

At the top, ``--only rtl,slack`` (``-j 4``, 37 minutes): rtl 6 of 6, slack
42 of 42 with setup +9.8 ps (SS) and hold +9.5 ps (FF), where the flow's
single-corner sessions read +10.3 and +9.5 ps; scan shift +7.5 ns and +9.5
ps. The top's whole run, with clocks, drc and the constraint audit, was not
run on this layout.

``make checks`` on both levels passed: flat setup +11.4 ps (SS) and hold +6.0
ps (FF), scan shift +156.4 and +6.0 ps, skew 50.1 ps and insertion 608.0 ps at
SS, 400.8 mW at full load with idle 8.3% and quarter load 34.0%, 95.3% of flops
gated, 11.9% SLVT, the tile at 73.9% routed, no unknown at any sampled output
in the four-state runs, every scan chain flushed.

The rework taken back
---------------------

CI on the commit with the rework (d829e52) failed the top's function group
on mutants::

    FAIL  mutants      1 of 2 items passed, 1890 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 4 (all): rtl/tile/djt_join_lane.sv:363: u_tile6.g_join[0].u_join.track_xid[0]
              inverted in 'track_refused && (track_xid[0] == b[0])', in the logic of
              u_tile6.g_join[0].u_join.track_drop_count

The mutant counts a refused track word in the other bank. We ran it by hand
against ``late_track_loss``, ``orphan_follower``, ``orphan_burst``,
``orphan_burst_long``, ``offsets_heavy_loss`` and ``errors``: none saw it,
since no run that passes fills the track FIFO, and the runs that do (review
findings F1 to F3, 20 or more orphans at a crossing's end with the track
stream leading) fail on latency or lost pairs first. So the top could not
sign off with the rework until those are fixed and a test covers the refusal.
The rework and the top's first placement by wire length were taken back
(commit a9967f2); the RTL and the layout scripts are again those of commit
3ad9b0d, whose layouts are recorded above, and the latency runs are listed
misses again. The reworked RTL stays in commit e6916b3 for the next round.

Whole runs on the layouts of commit 0c72f3f
-------------------------------------------

The RTL and layout scripts of commit 0c72f3f are those of 3ad9b0d. Its
layouts were rebuilt from scratch at 6 threads and compared with a build of
the same scripts at 8 threads: the GDS, DEF, netlists, synthesized netlists
and the tile's Liberty views are byte for byte the same at both levels. The
SPEFs differ only in the ``*DATE`` line, which the older build still wrote.

The tile's whole run (``-j 8 --record``, 39 min 44 s)::

    SIGNOFF PASS djt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, faults, record

Setup +19.2 ps, hold +7.6 ps (FF), clock slew 22.9 ps at TT, IR drop 0.56%,
lines 100% and branches 98.5% covered, mutants 26 of 30 and 20 of 20, 36.5 mW.
These equal the earlier run on the layout of 3ad9b0d, as the bytes do.

The top's whole run on the same commit (``-j 8 --record``, 4 h 01 min), the
tile GDS being the one that the tile's run judged::

    PASS  lock, size, structure, design, equiv, rtl (6 of 6), bench (14 of 14), coverage,
          gatesim (20 of 20), crossings, mutants, power, placement, parasitics, electrical,
          slack (42 of 42), corners, lvs, drc, grid, constrained, sdc, macros, ir, routing,
          levels, goals
    FAIL  clocks       16 of 17 items passed, 13564 s
        fail pending/slew/*/TT: nothing fails under the pending row djt_top:clocks:slew/*/TT:
             remove the row
    SIGNOFF FAIL djt_top (not signed off): 28 passed; failed: clocks

Every check of the design passed. The clocks check failed only on the stale
pending row for clock slew, which the earlier layout had needed: the worst
clock pin is now at 24.8 ps at TT (limit 60), as the flow read. The row was
removed. Top figures: setup +15.6 ps, hold +8.9 ps, clock skew 36.3 ps and
latency 536.8 ps at the top's own registers, port skew 19.0 ps, IR drop 1.76%,
lines 99.5% and branches 98.2% covered, mutants 26 of 30 and 15 of 20, 393.3
mW, no DRC violation, 414,157 cells over both levels.

So the top has no SIGNOFF PASS from a whole run yet: the verdict needs a
whole run with the row gone. A ``--only clocks`` run with the row removed
was stopped before it finished, and so was the top's run of the clean
sign-off below.

Clean sign-off of commit 5daa1a5
--------------------------------

``make signoff`` ran once from a fresh clone of commit 5daa1a5 with an empty
build folder (no ``../shared``, so ``lock`` was not applicable there; ``signoff
lock`` in the working checkout passed). The build took 17 min and gave the same
GDS bytes as the layouts of 0c72f3f at both levels (SHA-256 of the tile's GDS
8911c31e..., the top's 18be5526...). The tile's whole run (``-j 8 --record``,
50 min 22 s) gave the same figures as before::

    SIGNOFF PASS djt_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
          rebuilt, levels, faults, record

Setup +19.2 ps (SS), hold +7.6 ps (FF), clock slew 22.9 ps at TT, IR drop
0.56%, 75.2% utilization, lines 100% and branches 98.5% covered, mutants 26 of
30 and 20 of 20 in control, 36.5 mW.

Beside the top's run, both equivalence proofs (RTL against synthesis and
synthesis against layout, at both levels) gave EQUIVALENT, and every one of
``make checks`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Flat setup, hold (func)
     - +18.2 ps at SS, +7.5 ps at FF
   * - Flat setup, hold (scan shift)
     - +147.7 ps at SS, +7.5 ps at FF
   * - Skew, insertion across the hierarchy
     - 44.6 ps, 581.5 ps at SS
   * - Full load, idle, quarter load (TT)
     - 396.8 mW, 8.6% (34.0 mW), 34.2% (135.8 mW)
   * - Flops behind clock gates, SLVT share
     - 96.1%, 7.8% of cells
   * - Tile utilization
     - 75.2%
   * - Scan chains, four-state run
     - 4 chains of 3,320 flops at the tile and 123,688 scan flops at the top, all flushed; no unknown at any of 86,000 sampled outputs (workload and both resets)

Beside the top's run, the tile's release run on the same clone and layouts
(``signoff run signoff/djt_tile.toml --release -j 4``, with a folder of its
own, 83 min 19 s) passed the release bars, its figures matching the recorded
ones::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS djt_tile: 27 passed; not applicable: lock, frozen, macros, antenna,
          rebuilt, levels, faults

The release bars judge the sign-off's own open items. The bench rows of
``signoff/pending`` are the project's own, so they do not stop it, and they
stay open as listed misses.

The top's whole run (``-j 8 --record``) started right after the tile's and
was stopped unfinished after 4 h 21 min, in the constraint audit of the
functional mode at SS, to land this record; so ``make signoff`` gave no
verdict and no wall time. Every check that had ended passed::

    PASS  size, structure, design, equiv (6 of 6), bench (14 of 14), rtl (6 of 6),
          coverage, placement, gatesim (20 of 20), mutants, power, crossings (3 of 3),
          parasitics, electrical, slack (42 of 42), corners, grid, drc
    not ended: clocks, sdc, constrained, exceptions, lvs, macros, ir, routing,
          levels, goals, record

The audit of the scan shift mode alone took 1 h 56 min, and the functional
one started only 3 h 28 min into the run, so the top's whole run needs
about five and a half hours here. Started together with the tile's run
rather than after it (the top judges ``levels`` from the tile's report only
at its end), a clean sign-off of both levels takes about five hours from an
empty build folder.


Clean sign-off of commit fc70665
--------------------------------

For this run ``make signoff`` started both levels' whole runs together,
expecting the top's ``levels`` check to read the tile's report at its end.
Equivalence and the project's own checks started once the tile's run had
ended.

It ran once from a fresh clone of commit fc70665 with an empty build folder
(no ``../shared``, so ``lock`` was not applicable there). The build took
14 min 40 s and gave the same GDS bytes as the layouts of 0c72f3f and
5daa1a5 at both levels (SHA-256 of the tile's GDS 8911c31e..., the top's
18be5526...). The tile's whole run (``-j 6 --record``, 74 min 21 s beside
the top's) gave the figures of the previous section again::

    SIGNOFF PASS djt_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
          rebuilt, levels, faults, record

Both equivalence proofs gave EQUIVALENT at both levels, and every one of
``make checks`` passed with the figures of the table above (flat setup +18.2
ps at SS and hold +7.5 ps at FF, skew 44.6 ps and insertion 581.5 ps at SS,
396.8 mW at full load, idle 8.6%, quarter load 34.2%, 96.1% of flops gated,
7.8% SLVT, tile 75.2%).

The top's whole run (``-j 8 --record``, 6 h 08 min, started with the tile's)
passed every check of the design and failed only ``levels``::

    FAIL  levels       0 of 1 items passed
            fail djt_tile: no run of its own has judged this GDS
    SIGNOFF FAIL djt_top (not signed off): 27 passed; failed: levels; not applicable:
          lock, frozen, antenna, rebuilt, faults, record

A sign-off run works on a copy of the build folder taken at its start, and
the top's copy was taken before the tile's run had written its report. The
tile's run on the same GDS bytes passed, but the top could not see it. Setup
+15.6 ps (SS), hold +8.9 ps (FF), 101.5 mW, the same figures as before.
``make signoff`` ended with status 1 after 6 h 08 min. The target again runs
the tile first and starts the top's run only after the tile's has ended, so
the top still owes a whole run with SIGNOFF PASS, about 7 h 30 min for both
levels on this machine.

The top's run is bound by one core for most of its length. Its six timing
sessions (two modes at three corners) ran one after another, from 11 min to
about 1 h 50 min into the run, and the constraint audits of the two modes
followed one after the other, about 1 h 40 min each, since each audit walks
every one of the top's 5,136 inputs and 390 outputs at SS. The function,
layout and power checks ran beside them on the other cores.

CI within 30 minutes
--------------------

CI's last runs took 27 min 23 s, 29 min 50 s and 34 min. Its longest step was
the top's function run (bench, coverage and mutants in one sign-off run at
three cores), which took 35 min 19 s here, since the mutants start only after
the bench. Each level's function checks now run as two sign-off runs side by
side (bench with coverage, and mutants), and each level's equivalence proof
and early sign-off start as soon as that level is laid out. Every step is
kept. A local run of ``.ci/run`` on a fresh clone with no HOME, beside the
top's sign-off run, took 23 min 51 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - Tile bench and coverage, mutants (2 cores each)
     - 1,283 and 1,072
   * - Top bench and coverage, mutants (3 cores each)
     - 1,299 and 1,206
   * - Flow, tile then top (8 cores)
     - 370 and 610
   * - Equivalence, tile and top; refusal test
     - 25 and 27; 29
   * - Early sign-off, tile and top
     - 467 and 451
   * - Floorplan check's refusal test
     - under 1

The flow and the top's early sign-off (16 min 20 s and 7 min 31 s) are now
the longest chain.

The tile's Liberty against flat timing
--------------------------------------

``make compare-views`` times the routed top twice at SS: once with the tiles
as their Liberty view and once flat with the tiles' netlists and parasitics.
It takes the ten worst tile pins each way for setup and for hold from the
first session and reports the slack through each pin in both. On the layouts
of 0c72f3f the view is at most 0.1 ps kinder than flat timing (inputs, setup)
and up to 3.3 ps more pessimistic (``cone_valid``, setup). The worst pins::

    pin                      dir    check  liberty     flat   error
    u_tile3/trk_valid[1]     input  max      133.8    133.7     0.1
    u_tile7/cone_valid[0]    input  max      143.9    146.9    -3.0
    u_tile4/res_data[4]      output max       98.8     99.1    -0.3
    u_tile5/cone_xid[7]      input  min       80.5     80.6    -0.1
    u_tile7/res_data[99]     output min       83.0     83.0     0.0

The check fails where the view is over 5 ps kinder than flat, and
``make test-compare-views`` shows it refusing the fast corner's view in
place of the slow one (``miss: u_tile3/trk_count[3] input max slack 152.4 ps
with the Liberty, 139.3 ps flat``). The top's own Liberty was not compared,
since no level above it times it.

Not landed: a fix for records lost after a crossing jump
--------------------------------------------------------

``crossing_jump`` loses the records of 2468, 2469 and 2471 after a jump
from 2464 to 2472, because the tile closes skipped crossings one every two
cycles while the top's merger and formatter queues hold two results each and
drop what arrives when full. A change of the tile's close (results paced at
one every five cycles, runs of empty crossings kept as a count) passed
``crossing_jump`` with seeds 1 to 3, the tile unit bench and a routed tile
(+16.7 ps setup, +4.0 ps hold). CI on it failed: the tile's mutants 25 of 30
(two survivors in the new pacing and empty-run logic), the top's control
mutants 13 of 20, and the equivalence checker's refusal test ran out of time.
It was not landed and the row stays; the tests need to reach the pacing first.

A second round on the same change (branch ``wt-jump``, e08beb1) added a
sign-off run with a jump of eight crossings alone (``+test=jump +jump=8``)
at both levels. It catches both of the tile's survivors in the pacing, so the
tile's mutants reach 26 of 30 and 20 of 20, and every run of the bench passes
but the five loss rows. The top's control draw stays at 13 of 20 (14
needed). Its seven survivors lie in the close's hold register and output gate,
a sorter bank gate, a set target, an error counter and two commit paths, and
none of them is reached by the jump runs or by ``config``, ``boundary``,
``reset_core`` and ``offsets`` at seeds 1 to 5. The change stays off the main
line.

Open rows and their attempts
----------------------------

Seven rows of ``signoff/pending`` are bench runs beyond the sign-off bench.
They share one cause: the join of the main line holds a crossing's cone and
track words in FIFOs sized for the 16-cycle stream offset and drains orphans
(words whose partner was lost) at two a cycle, so a run of orphans next to a
crossing's end delays the close, and a pair whose words arrive further apart
than the FIFOs hold is lost. ``crossing_jump`` has a cause of its own in the
close (previous section). Five changes of the join were built against them,
each on a branch of its own:

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Commit
     - Change
     - Result
   * - e6916b3
     - rework: look-ahead over the orphans, eviction of the oldest word
     - passes ``offsets_heavy_loss``, ``orphan_burst``,
       ``orphan_burst_long`` and ``late_track_loss`` at 28 cycles or less
       (seeds 1 to 4 and 11); ``orphan_follower`` two headers at 32 cycles,
       ``crossing_jump`` fails; tile routed at 73.9% and signed off; the
       top's mutant on the count of refused track words survives (25 of 30,
       85% needed), since no passing run fills the track FIFO; taken back
   * - f06b603
     - join on cone tags: the pairing is decided at lane stage 3 on tags
       and queued for the cone's features, track runs dropped together
     - 15 of 18 runs pass at seed 1, ``offsets_heavy_loss``,
       ``orphan_burst``, ``orphan_burst_long`` and ``late_track_loss`` among
       them; ``readout`` regresses and ``orphan_follower`` reaches 29 cycles;
       not synthesized
   * - 1884762
     - second round: no age limit, tag runs closed at a track close,
       eviction of the oldest track word, refused words kept by bank
     - 22 of 24 runs pass at seeds 1 to 4, ``readout`` and
       ``orphan_follower`` among them; ``orphan_lane_tails`` ends on the
       bench's watchdog and ``crossing_jump_long`` loses pairs after a jump
       of 20; the tile places at 81.3% against the floorplan check's 73.0%
       (routed 87.1%, +14.8 ps setup, +8.0 ps hold, no DRC marker, one gcell
       edge over); review findings T1 to T6 (``doc/design_review.rst``)
   * - c38104d
     - third round: a table of four crossing IDs in each join FIFO with
       2-bit slots, 5-bit track words, tag store 21, cone store 15, track
       store 24 and decision queue 9 entries
     - 22 of 24 runs pass at seed 1 with the same two misses; 7,594 um2 and
       12,981 flops synthesized, placed at 73.2% (limit 73.0%) with +20.4 ps
       setup and +10.5 ps hold; T1 and T2 stay open and the crossing table's
       refusal is reached by no run, so a mutant there would survive; not
       routed
   * - 866199f
     - fourth round: the FIFO windows kept out of the stores (track store
       20), skipped crossings closed one a cycle, give-ups only in cycles
       whose merge steps take no word of that FIFO (T1), the track word of a
       skipped decision counted in its bank (T2); with the bench's scaled
       watchdog, conservation check and ``spread_pairs`` run
     - 23 of 25 runs pass at seed 1 and the loss runs at seeds 2 to 4, every
       run of the seven rows among them, at 28 cycles or less;
       ``crossing_jump_long`` and ``spread_pairs`` fail; 7,445 um2 and 12,626
       flops, placed at 71.7% with +15.5 ps setup and +10.5 ps hold; the
       layout of its first step (984f613) routes the tile at 76.4% with
       +13.4 ps setup and +7.2 ps hold and no DRC marker, while the top's
       global route ends one track over on one gcell edge; not signed off

The runs that the later rounds were judged by include five added for the
review findings (``orphan_burst_24``, ``orphan_burst_34``,
``orphan_lane_tails``, ``orphan_tails_long``, ``crossing_jump_long``) and
an out-of-rule overload run that checks that every word forms a pair or is
counted. All five fail on the main line's RTL. ``orphan_lane_tails`` fails
there too on the bench's watchdog, since its 200 readouts of 17 beats need
more than 4,000 cycles, so that run judges the bench as much as the join.

The question behind T1 is how far apart a pair's two words may arrive. The
interface lets the three streams be offset by up to 16 cycles for a
crossing, and the plan sizes the join FIFOs for that offset plus the
feature pipeline. The bench places each stream's words anywhere in the
crossing's 34 cycles, so a lost word moves the later ones forward and a
pair may arrive up to 51 cycles apart at the tile. Either the interface
bounds a pair's distance (a lost word leaves its cycle empty, for example),
or every store of the join must hold about 51 cycles of words, which the
tile's area does not allow at 73.0%. The rows stay open until that is
decided and one change passes every run, places under the floorplan check
and keeps the mutant scores.

The fourth round is the nearest. On it the bench's watchdog scales with the
readouts that a run asks for, so ``orphan_lane_tails`` passes with its 200
readouts, and a run that holds ``ro_ready`` low must end on the watchdog
(``make test-bench-watchdog``). The conservation check compares the words
that enter each tile with the model's pairs and the unmatched counters, on
every run. ``spread_pairs`` places up to 26 pairs of lane 0 at the far ends
of their windows, 24 to 36 cycles apart within the interface's rules::

    cycle 1747: 14081 track words entered the tiles since the counter was cleared,
          14081 in the model's pairs, 672 counted
    FIGURE words_unaccounted 1344
    BENCH FAIL: 147 mismatches in test lost_runs

Both counters now agree (672 cones and 672 track words), so T2 is fixed, but
672 pairs are lost, which is T1: the stores do not hold pairs that far
apart. ``crossing_jump_long`` still loses track words after a jump of 12,
since the skipped crossings close one a cycle only once the late cone
stream reaches the new crossing, while the track words of 2464 reach the
give-up level at 2460. The top's one overflowing gcell edge (335.2, 362.0
um, horizontal, 21 of 21 tracks) lies among the result capture flops of
tiles 0 to 3 with their hold and buffer cells, the place of the earlier
overflow. The tree of the candidate was not judged at the top.

The tile's function checks on 866199f (``--only design,bench,coverage,mutants``,
51 min) pass the bench (14 of 14) and coverage but not the mutants, 24 of
30 caught (85% needed)::

    note: survivor 1 (all): rtl/tile/djt_join_lane.sv:475: bit 2 of 'passed_count + ...'
    note: survivor 20 (all): rtl/tile/djt_join_fifo.sv:72: bit 2 of 'position - ...' inverted,
          in the logic of g_join[0].u_join.u_tag_fifo.third_position
    note: survivor 23 (all): rtl/tile/djt_join_lane.sv:403: bit 2 of 'taken_q[0]' stuck at 1

Four of the six survivors lie in the new join and one in its decision
queue. The top's function checks on the same commit (50 min) pass bench (15
of 15) and coverage, and miss the mutants at 23 of 30 and 13 of 20 in
control (70% needed), where the main line's layouts gave 26 of 30 and 15 of
20. The top's draw differs with the design, and of its 14 survivors nine
lie in the tiles' join, sorter and close, and the other five in the divider, the
configuration, the readout buffer, the merger and the register file. The sign-off bench runs the eleven base tests, and the loss runs
that drive the join's give-ups and track runs (``offsets_heavy_loss``,
``orphan_burst``, ``orphan_tails_long``, for example) are not among them.
They should join the sign-off bench, and each survivor be run against them,
before this RTL can pass. That is the next step for it, with the top's overflow.
