Mends: unpaired words, skipped crossings, settings and the AXI slave in reset
==============================================================================

Four defects found against the interface were mended together, each with
bench runs that fail on the RTL before the mend (commit 0dbf96d) and pass
after it, and both levels were laid out again from the new RTL.

Unpaired words at the join
--------------------------

The join dropped a word with nothing at the other FIFO's head only once the
other stream had closed the crossing. Track words whose cones were lost at a
lane's end waited in the track FIFO until the cone stream's close and then
left two a cycle, and since the join pairs one word a cycle, which is the
arrival rate at full load, the backlog never drained while traffic went on.
A lane without cones for 20 crossings filled the 32-entry track FIFO, which
then refused the next crossing's track words and lost their pairs.

We now drop a lone head word as soon as its partner can no longer come: when
the other stream has closed the crossing, when it has waited longer than the
16-cycle pair distance allows (11 cycles for a cone, 23 for a track word,
read from the FIFO's fill), or, for a track word, when the oldest cone on its
way down the lane comes after it. A cone that the track stream has already
passed is dropped as it arrives. The track FIFO can no longer fill, so it
refuses nothing. A word dropped by the second merge step after a pair is now
counted in its own crossing's bank.

Records after skipped crossings
-------------------------------

The merger kept two results a tile and dropped a third, and the formatter
kept two records and dropped a third, while nothing held a tile back. Each
tile now sends at most one result every five cycles, the length of a record,
and keeps a run of empty crossings closed without markers as a count, so a
jump of any size gives one record a crossing in order. The merger keeps three
results a tile: a tile that closes a crossing on the 68-cycle time-out is at
most 68 + 16 = 84 cycles behind, and in that time another tile can close two
more crossings but not a third (``doc/plan.rst``, "Result queue depth").

Settings around skipped crossings
---------------------------------

The sequencer held a commit until every stream had shown F unless C was F, so
with a stream that skipped F, C = F + 1 started before the apply was out. A
commit now goes out as soon as the bus is free. In the tile a bank's settings
copy takes the pending image for any crossing at or after C, not only C and
C + 1, and the qualifier copy follows the newest crossing two cycles after
its first word reaches the tile.

AXI slave across a core reset
-----------------------------

The synchronized core reset closed the address channels without a clock edge
and fed the slave's handshake state, so a reset within the slave's own path
spread could leave it waiting forever. Both resets now reach the slave
through registers on ``axi_aclk``, so its channels change only at an edge, and
the register file answers a request that reaches it in reset with OKAY and
data 0. The AXI reset's outputs therefore fall at its first edge, and the
bench's AXI-reset check now starts at the second.

Bench runs
----------

``tests/run_bench.sh`` at seed 1 on the merged tree (commit 1ade8ec, the RTL and bench of 02c6474), 22 of
25 runs passing. The ten sign-off runs pass with the same figures as before,
and ``all_skip`` and ``lost_runs`` join the sign-off bench, which now takes
about 17 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``orphan_tail``, ``orphan_load``, ``cone_lane_down`` (new)
     - headers at 25 to 39 cycles, 8 pairs lost, counters off
     - every header at 24, or 28 for a one-cycle crossing right behind
   * - ``offsets_heavy_loss``, ``orphan_burst``, ``late_track_loss``
     - 29, 31 and 31 cycles, pairs lost
     - pass, 28, 28 and 24
   * - ``orphan_burst_long``, ``orphan_follower``
     - 35 and 34 cycles, pairs lost
     - two headers each at 32 cycles, no pair lost
   * - ``crossing_jump``, ``edge_skip``, ``all_skip`` (last two new)
     - records lost, later records off by one crossing
     - pass
   * - ``commit_settling`` (new)
     - delayed-jet count 510 against 530 in crossing 1303
     - pass
   * - ``commit_jump`` (new)
     - records lost
     - 19 mismatches in crossings 1735 and 1748
   * - ``reset_core`` (gains the AXI checks)
     - ready falling between edges, BRESP SLVERR
     - pass

``commit_jump`` still fails: after a jump past C a tile's first cones of the
new crossing can meet the old qualifier copy, because one copy serves both
C - 1 and C + 1 and moves to the new crossing two cycles after its first word
reaches the tile. Closing this needs a per-cone choice of settings in the
lane, which was not built. The same two records come at 29 cycles, a cause
not yet found. ``orphan_burst_long`` and ``orphan_follower`` fail when every
lane loses its last 16 cones with the cone streams 16 cycles late: those
track words are known to be unpaired only at the cone stream's close and
leave two a cycle. All three are rows of ``signoff/pending``.

Some stimulus of the sign-off runs places a pair's two words 17 to 26 cycles
apart (``offsets`` 93 pairs at seed 1, ``readout`` 42), outside the new
16-cycle rule. These runs still pass, since the waits act only on a full
FIFO, but the bench does not yet keep the rule in them. Seeds other than 1
were not run on the merged tree.

Layout
------

Both levels were laid out from the files of commit 02c6474 (``make tile top``,
8 threads).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Setup (SS)
     - Hold (FF)
     - Routed
   * - ``djt_tile``
     - 7,270.3 um2, 13,328 flops
     - 70.8% (limit 73%)
     - +17.4 ps
     - +7.4 ps
     - 76.0%, no DRC violation
   * - ``djt_top``
     - 58,905 cells, 18,973 flops
     - floorplan check passes
     - +14.3 ps
     - +9.5 ps
     - no DRC violation

At the top, global routing left four gcell edges at their adjusted capacity
beside tile column 3 in the north strip (x 291.8 and 372.8 to 373.9 um, y 357
to 362 um), where the north tiles' result buses run to the merger::

    comment: capacity:27 usage:27 congestion:1
    bbox = (291.8400, 357.3900) - (292.4100, 357.9600)

A placement density of 0.55 in place of 0.60 made it worse (nine edges, five
of them one track over, in both strips), so we kept 0.60, listed the edges in
``signoff/pending`` and routed: detailed routing ended with no violation. The
GDS hashes are 89d9578b... (tile) and 5d071864... (top).

Sign-off
--------

The tile's whole run (``signoff run signoff/djt_tile.toml -j 6 --record``)
and two groups of the top (``--only lock,design,bench,coverage,mutants`` and
``--only slack,clocks,electrical,corners,parasitics``, ``-j 4`` each, own
``--out``) were started on these layouts. The tile's run is much slower than
before, since the larger bench takes about 30 minutes to compile, and it had
not ended when this record was written. What had finished:

.. list-table::
   :header-rows: 1

   * - Level
     - Passed
     - Figures
   * - ``djt_tile``
     - lock, placement, size, structure, design, crossings, lvs, equiv,
       grid, electrical, parasitics, slack (30 of 30), corners, rtl, bench
       (15 of 15), exceptions, constrained, clocks, sdc, coverage, power,
       routing, ir, drc
     - setup +19.6 ps (func, SS), hold +7.4 ps (func, FF)
   * - ``djt_top``
     - lock, design, bench (16 of 16), coverage, electrical, parasitics,
       slack (42 of 42), corners
     - setup +14.3 ps (func, SS), hold +9.6 ps (func, FF)

The top's mutants failed, the one check that did: 13 of 20 caught in
control logic, 14 needed. The survivors lie in the tile close's hold
register (``djt_close.sv`` line 317) and output enable (line 253), a sorter
bank's clock-gate enable, the tile settings' change and target logic
(``djt_tile_config.sv`` lines 256, 315 and 318) and bit 19 of an error
counter, none of them yet seen by a sign-off run. They need better tests and
stay listed in ``signoff/pending``. ``make equiv`` proved the tile's synthesized and layout
netlists equal to its RTL (24 s and 5 s). The top's proof of the synthesized
netlist against the RTL ended undecided at its 600 s budget, which counts as
a failure, and so did a second try with 2,400 s. The top's whole run, its release run, the tile's
release run and ``make checks`` were not run on these layouts.
