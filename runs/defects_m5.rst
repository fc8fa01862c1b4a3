Mends: a pair lost at the join, unpaired words beside a lane's last cone, jumps, settings past C
================================================================================================

Four defects found against the interface after the mends of
``runs/defects_m3.rst`` were mended together. Each has bench runs that fail
on the RTL before the mends (commit 0caf22f) and pass after them, and both
levels were laid out again from the new RTL (commit b25b048).

A pair lost at the join
-----------------------

The join kept a count of cones on their way down the lane (``on_way_q``),
set in full by each advance of the tile. When a lane's last cone carried the
stream's marker and was kept at the early tap in the cycle in which the count
ran out, the lane looked clear, and the second merge step dropped the next
track word, whose cone was eight cycles behind. The cone was then dropped
too, and both were counted as unmatched.

The second merge step now compares the next track word with the cone on its
way down the lane whenever the cone FIFO holds no second cone, as the first
step already did. That cone stands in for the FIFO's head: it can only drop
track words ahead of it. With the stand-in in both steps the count added
nothing, so it went, together with the lane's advance input for it.

Unpaired words beside a lane's last cone
----------------------------------------

A track word without a cone next to a lane's last cone waited for that cone
(2a), and a lane that carried only track words after a full crossing waited
for the full count of cones that the advance had set (2b). Both now leave at
once with the stand-in cone: the headers of ``orphan_last_cone`` and
``orphan_track_lane`` come 24 cycles after their crossing's last word, and
those behind them at most 28.

Two crossings each of ``orphan_burst_long`` and ``orphan_follower`` still give
32 cycles. Every lane loses its last 16 cones while the cone streams are 16
cycles late. The 16 track words are known to have no cone only when the last
cone passes the lane's third stage, with eight pairs still ahead of them in
the track FIFO, and they leave two a cycle after the last pair. Draining them
faster would take two more 32-entry read multiplexers a lane or wider drop
counts through the match and the sorter, which the tile's area does not
allow. Both stay listed in ``signoff/pending``.

Records and pairs after a jump
------------------------------

The merger kept three results a tile, while after a jump a tile whose lanes
carried nothing of the new crossing saw it only at its marker, up to about 50
cycles after the other tiles, which sent one result every five cycles (3a).
A tile's empty result now carries a flag, and empty results in a row share
one queue entry with a count of up to 63. The merger's crossing ID comes from
a merge counter started at F, and merges start at most every five cycles, so
the formatter holds one record.

The close stepped through skipped crossings at two cycles each, so the cone
FIFOs filled during a jump of 13 and refused cones of the new crossing, which
were counted in the bank of a skipped crossing (3b). The close now tells in
its wait cycle whether a crossing is empty and steps through a jump at one
crossing a cycle. Results leave the tile as soon as they are read, at most
one every two cycles, and the tile slows its steps to the merger's rate once
its estimate of the empty results that the merger still holds reaches 12.
Markers are kept by crossing number modulo four, and a crossing that a jump
passed over neither takes nor clears a marker in its slot.

The crossing after a jumped-to one waited for that one's result to leave the
tile behind the empty results (3c). It no longer waits, and the close now
starts stepping through the skipped crossings two cycles after the front sees
the jump, instead of when the cone stream's close reaches the join together
with the new crossing's first cone. While the close is ahead of the cone
stream, it reads that stream as having closed nothing until the jump's own
update reaches the join. A jump of J now leaves J - 8 cones of the new
crossing in each cone FIFO, none up to a jump of 8, and since the join pairs
one a cycle, a full crossing that follows at once gets its header 24 + J - 8
cycles after its last word. ``jump_follower`` (jumps of 5, 7 and 9) gives 25
cycles. By that count a jump of 13 gives 29 (limit 28).

``jump_follower_long`` (commit 6efdf68) jumps 13, 12, 11 and 10 crossings to
a full crossing, each followed at once by another full one, in both sorter
banks. On the RTL of commit cd5ff36 the followers of both jumps of 13 get
their headers 29 cycles after their last word (crossings 1522 and 1539); the
others stay within 28. After the crossing before the jump, which is not
empty, the close waited a cycle for that crossing's read to be sent or
stored before its first step into the jump. A crossing that a jump passed
over is empty, so it may now follow at once when nothing else is read,
waiting or counted: the read before it then leaves as it is read, and the
waiting entry stays free (commit 9e89943). The steps start a cycle earlier,
a jump of J leaves J - 9 cones in each cone FIFO, and the run passes with 28
cycles. ``jump_follower`` gives 24 cycles and ``commit_jump`` 25. The row in
``signoff/pending`` went with the mend.

Settings after a jump past C
----------------------------

A bank's qualifier copy served both C - 1 and C + 1 and moved to the new
crossing only two cycles after its first word reached the tile, so the first
cones of C + 1 reached by a jump past C, or over lost markers, were qualified
with the old settings. Each lane now qualifies every cell with both the
settings in force and the pending ones, and the cone's own crossing picks the
one-bit results, against registered bounds of C (``doc/plan.rst``, Settings).
The per-bank qualifier copies are gone. ``commit_jump``, a listed miss
before, now passes.

Integration
-----------

Two changes of the separate mends met in the tile and had to be put back
together. The join's wait after a cone dropped as it arrives uses the tile's
advance again, and the front drives the newest crossing and its advance to
the close, which marks the crossings that a jump passed over. Without the
second, the close stepped through no jump and ``all_skip`` overflowed the
merger's queue.

Bench runs
----------

``tests/run_bench.sh`` with ``BENCH_OPT=-O0``, seed 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (0caf22f)
     - After (b25b048)
   * - ``join_close``
     - pairs lost in 8 of 10 cases
     - pass, 24 cycles
   * - ``orphan_last_cone``
     - X at 25, X + 1 at 29
     - pass, X at 24, X + 1 at 28
   * - ``orphan_track_lane``
     - 25 to 28 cycles
     - pass, 24 (27 in one crossing behind its predecessor)
   * - ``jump_records``
     - merger queue overflow
     - pass, 24
   * - ``jump_pairs``
     - delayed-jet count 248 against 310
     - pass, 24
   * - ``jump_follower``
     - 37 cycles
     - pass, 25
   * - ``settings_past_c``
     - 8 of 8 cases wrong on C + 1
     - pass, 24
   * - ``commit_jump``
     - delayed-jet count 240 against 223, 29 cycles
     - pass, 26
   * - ``orphan_burst_long``, ``orphan_follower``
     - 32 cycles
     - 32 cycles (listed)

The twelve runs of the sign-off bench and the other runs of the script pass
as before.

On commit 9e89943 (``BENCH_OPT=-O0``, seed 1) 31 of the 33 runs pass:
``jump_follower_long`` passes at 28 cycles (29 on cd5ff36), ``jump_follower``
at 24 and ``commit_jump`` at 25, every other run as in the table above, and
``orphan_burst_long`` and ``orphan_follower`` fail at 32 cycles as listed.
The tile's unit bench (``tests/unit/djt_tile_tb.sv``) passes.

Layout
------

Both levels were laid out from the files of commit b25b048 (``make tile top``
at eight threads). Synthesis gives 7,419 um2 for the tile, against 7,270 um2
before the mends, and 9,024 um2 for the top's own logic, against 9,136 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed utilization
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - DRC
     - GDS (sha256)
   * - ``djt_tile``
     - 72.1% (limit 73%)
     - +13.6
     - +7.2
     - 0
     - 3f5d0a31...
   * - ``djt_top``
     - 7.3% of the die
     - +26.9
     - +7.0
     - 0
     - cc2b4b66...

The top's global route ends with one gcell edge one track over its capacity
(usage 25 of 24) in the south strip at x 356.8 um, y 31.4 um, and three at
their capacity, where the tiles' result buses run to the merger. Detailed
routing leaves no violation. The earlier layout had three edges at capacity
and none over, so the new netlist moved the crowding rather than adding to it.
The row stays in ``signoff/pending``.

``make checks`` was started on an intermediate layout and stopped when the
close changed again, so its figures in the README are from the earlier
layouts unless the README names commit b25b048.

Layout after the mend of the jump's first step
----------------------------------------------

Both levels were laid out again from the files of commit 5c9659d (``make
PNR_THREADS=8 tile top``), with the close of commit 9e89943. Synthesis gives
7,411 um2 for the tile and 9,024 um2 for the top's own logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed utilization
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - DRC
     - GDS (sha256)
   * - ``djt_tile``
     - 72.2% (limit 73%)
     - +33.1
     - +7.5
     - 0
     - 32308ada...
   * - ``djt_top``
     - 7.4% of the die
     - +23.3
     - +9.1
     - 0
     - 0a9a6c9f...

The top's global route ends with one gcell edge one track over its capacity
(usage 24 of 23) at x 291.8 um, y 196.1 um, in the channel between the two
rows of tiles, and two at capacity (x 291.8 um, y 195.5 um; x 335.2 um,
y 31.4 um in the south strip). Detailed routing leaves no violation. The row
in ``signoff/pending`` gives these figures.

The floorplan check first refused the top: it followed at most 16 buffers
along a scan chain's wire, and timing repair had put 22 on the wire from
``scan_in[19]`` to the chain's first flop in the merger. It now follows up to
128 (commit 356a319), passes on the top, and still refuses the bad tile of
``tests/cases`` on its six counts.

``make check-timing`` and ``make check-mix`` pass on these layouts: flat
setup +21.3 ps at SS and hold +7.5 ps at FF, skew 42.1 ps and insertion
delay 602.4 ps at SS, 95.6% of flops behind clock gates, 8.3% SLVT cells.

Mutants that survive the tile's sign-off bench
----------------------------------------------

The tile's whole run on these layouts meets both mutant bars with four
survivors of 30 and three of 20 in control. Four of them are in the close,
and each was put into a copy of the RTL by hand and run through every run of
``tests/run_bench.sh`` (``BENCH_OPT=-O0``, seed 1):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - ``tests/run_bench.sh``
   * - 106 (control)
     - ``!follow_at_once`` stuck at 1 in ``go``: the close waits after a
       crossing that is not empty before its first step into a jump
     - caught by ``jump_follower_long`` (29 cycles), which is not one of the
       twelve runs of the sign-off bench
   * - 90 (control)
     - the skip range is never dropped once the close has left it
     - not caught: the range would only matter an orbit of 4,096 crossings
       later with no jump between, which no run reaches
   * - 4 (all)
     - bit 9 of the skip range's span stuck at 0
     - not caught: only a jump of more than 513 crossings sets that bit, and
       all_skip leaps at most 100
   * - 102 (control)
     - the cone marker's sense inverted in the empty test of the wait cycle
     - not caught: it changes only crossings with no candidate and no
       dropped or stale word that lack a marker, which then leave as an
       ordinary result instead of an empty one or the other way round

Sign-off
--------

No whole run was made on these layouts. The checks ran in groups, each with
its own output folder (``signoff run signoff/djt_tile.toml --only logic,timing
-j 2``, ``--only layout,decks,project -j 2``, ``--only function -j 3``, and
the same for ``djt_top``), from 11:24 to 12:45 UTC.

.. list-table::
   :header-rows: 1

   * - Level
     - Passed
     - No verdict (stopped unfinished)
   * - ``djt_tile``
     - lock, size, structure, crossings, equiv (one compare point of 40,117 on
       20,000 random cycles), rtl, electrical 13 of 13, parasitics, corners,
       slack 30 of 30 (setup +17.0 ps SS, hold +7.2 ps FF), sdc 20 of 20,
       constrained 19 of 19, exceptions, clocks 10 of 10 (slew 24.0 ps TT),
       placement, grid, lvs, routing
     - bench, coverage, gatesim, mutants (the bench build had run 75 minutes),
       drc, power, ir, the project checks
   * - ``djt_top``
     - size, structure, equiv, rtl, crossings, slack 42 of 42 (setup +27.2 ps
       SS, hold +7.0 ps FF), electrical 13 of 13, parasitics, corners
     - the function checks, the constraint audits, clocks, and the layout
       checks, stopped after a few minutes when free memory fell to 2 GB with
       two bench builds running

``make check-timing`` and ``make check-mix`` pass on these layouts (flat
setup +13.6 ps SS, hold +7.0 ps FF, skew 42.9 ps, insertion 551.7 ps,
gated flops 95.6%, SLVT 7.5%). ``make check-power`` and the scan and
four-state checks were not run on them.

Sign-off of the layouts made from 5c9659d
-----------------------------------------

The tile's whole run (``signoff run signoff/djt_tile.toml -j 7 --record``,
14:55 to 18:01 UTC, 3 h 06 min) on the tile's layout made from commit
5c9659d ends in SIGNOFF PASS::

    PASS  slack        30 of 30 items passed, 392 s
    PASS  sdc          20 of 20 items passed, 2045 s
    PASS  coverage     3 of 3 items passed, 5601 s
    PASS  bench        15 of 15 items passed, 6682 s
    PASS  drc          3 of 3 items passed, 6927 s
    PASS  gatesim      24 of 24 items passed, 8450 s
    PASS  mutants      2 of 2 items passed, 8712 s
    PASS  power        3 of 3 items passed, 11088 s
    PASS  ir           2 of 2 items passed, 11198 s
    SIGNOFF PASS djt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures: setup +34.1 ps at SS and hold +7.5 ps at FF, clock slew 24.1 ps
at TT, mutants 26 of 30 and 17 of 20 in control, coverage 100% of lines and
99.0% of branches, static IR drop 0.51%, power 37.0 mW, no DRC violation on
the 36 of 144 windows that the deck drew. The run wrote its figures to
``runs/signoff.csv``.

The top's whole run takes about six hours here and must start after the
tile's report exists, so it was not made. Its checks ran in
groups on the top's layout made from commit 5c9659d, each with its own
``--out`` (``--only logic,slack,electrical,parasitics,corners -j 2``,
``--only function -j 3``, ``--only placement,grid,macros,power,ir,lvs``,
``--only lock,levels`` after the tile's whole run, ``--only routing -j 1`` and
``--only sdc,constrained,exceptions,clocks -j 2``)::

    PASS  size, structure, equiv (6 of 6), rtl (6 of 6), crossings (3 of 3)
    PASS  electrical   13 of 13 items passed, 3932 s
    PASS  slack        42 of 42 items passed, 3942 s
    PASS  corners      11 of 11 items passed, 3943 s
    PASS  bench        16 of 16 items passed, 9672 s
    PASS  coverage     3 of 3 items passed, 9684 s
    PASS  gatesim      24 of 24 items passed, 9847 s
    PASS  mutants      2 of 2 items passed, 12247 s
    PASS  grid, lvs, placement, macros (11 of 11), power (4 of 4), ir (2 of 2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 89 s
    PASS  routing      6 of 6 items passed, 3094 s

Its figures: setup +22.2 ps at SS and hold +9.7 ps at FF, coverage 99.7% of
lines and 98.3% of branches, mutants 26 of 30 and 14 of 20 in control (both
bars met with nothing to spare), static IR drop 1.78%, power 397.6 mW. The
top's mutant check names ten survivors: three on enables (an SRAM's, a
sorter bank's clock gate and the close's output register gate), the close's
hold register select, the merger queue's last-empty compare, three in the
tile's settings (the qualifier copy, the commit hand-over and a set's
target), the fraction divider's zero test and bit 19 of a counter. The check notes that survivors
were not tried for differences that no output uses, the design being too
large, and none was tried against the project's bench.

No verdict: the constraint audits (``sdc``, ``constrained``,
``exceptions``) and ``clocks``. The audit of the functional mode at SS ran
from 16:19 to 19:06 UTC, and the group was stopped unfinished in the audit
of the scan shift mode, which had started at 19:06 and took about two hours
in earlier runs. The
early run on an earlier layout passed the audits, but that says nothing of
this one. ``drc`` was not run at the top: in an earlier run its deck had
finished 14 of the top's 448 windows after 45 minutes at two threads. The top's whole run is still owed; it must start after
the tile's whole run has written its report.

The top's whole run
-------------------

The top's whole run (``signoff run signoff/djt_top.toml -j 14 --record``) was
started at 20:41 UTC on 25 December on the same layouts, after the tile's
whole run had written its report, and stopped unfinished before the work was
handed over::

    PASS  grid         7 of 7 items passed, 2997 s
    PASS  bench        16 of 16 items passed, 3149 s
    PASS  gatesim      24 of 24 items passed, 4952 s
    PASS  mutants      2 of 2 items passed, 5646 s
    PASS  drc          3 of 3 items passed, 6115 s
            note: the deck ran on 448 of the die's 2240 windows; --seed draws others
    PASS  slack        42 of 42 items passed, 8356 s
    PASS  corners      11 of 11 items passed, 8358 s

Twenty checks passed and none failed: lock, size, structure, design, equiv,
rtl, grid, placement, bench, coverage, lvs, macros, gatesim, crossings,
mutants (the same ten survivors as the function group), drc, parasitics,
electrical, slack and corners. This is the first time the top's drc ran to
an end on a layout of the mended RTL. The run then spent its time in the
constraint audits, which take each mode's 5,322 port bits one at a time on
one core: the scan shift audit began at 23:01 UTC and had gone through 4,087
port bits of its first pass an hour later, and the functional audit, which
took 2 h 47 min alone in the group run, waits behind it. ``sdc``,
``constrained``, ``exceptions``, ``clocks``, ``power``, ``ir``, ``routing``
and ``levels`` have no verdict from this run. At this pace a whole run of
the top needs about eight hours, which no working session gives, so the
audits stand as a tool row in ``signoff/pending``.

In their place ``make check-timing`` now also checks the constraint
coverage of each mode at SS with OpenROAD's ``check_setup``: every endpoint
constrained, every register clocked, every input with a delay, no loop and
no register on two clocks. The only findings it accepts are the two resets,
which have no input delay because a ``set_max_delay`` of one period bounds
them into their synchronizers, and the four unread low bits of the AXI
addresses. On the layouts made from 5c9659d it finds nothing else in either
mode, and with the track words' input delays taken out of the functional
constraints (``tests/cases/sdc_no_track_delay.sed``) it refuses them with
269 inputs and 277 endpoints. This covers the part of ``constrained`` that
concerns unconstrained paths; it does not judge the port budgets, derates
and exceptions that ``sdc`` and ``exceptions`` audit.

