quail-djt design review
=======================

The plan was reviewed against the statement of work by working concrete
cases through it: traffic, limits and errors, mode changes, and the budgets.
Each finding below gives the failing case, its severity, the fix now in the
plan or the specification, and the testbench run or flow run that covers it.
Runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A whole-lane clock gate on the feeder's valid froze cones in flight: at
       quarter load the last cone of a crossing waited for 11 more cones, and
       in an abort gap a crossing never closed.
     - serious
     - Valid bits run on the free clock, each stage is gated by the valid of
       the word entering it, a higher gate uses the OR of all valids in
       flight.
     - ``quarter``, ``idle``, and ``errors`` (traffic that stops in
       mid-crossing, record within 28 cycles)
   * - R2
     - Sorter banks clocked only at crossing boundaries kept the inserts of
       one cycle and lost 66 of 68.
     - serious
     - A bank's gate is enabled by an insertion in the next cycle or by its
       clear.
     - ``workload``
   * - R3
     - One settings copy per tile mixed two configurations within a crossing,
       and tiles on different edges used different settings.
     - serious
     - A commit applies from a crossing that no stream has started; each tile
       keeps a copy per sorter bank; the merger follows the same rule.
     - ``config`` (commits at every cycle of a crossing, largest edge offset)
   * - R4
     - The readout checked the age once and read the SRAMs over many cycles,
       so later crossings overwrote part of an answer.
     - serious
     - Age check at dequeue, all eight SRAMs read in the same cycle into a
       1,024-bit buffer, ages 510 and 511 treated as expired.
     - ``readout`` (ages 508 to 512 with ``ro_ready`` low across the writes)
   * - R5
     - Ranking on the 13-bit energy field lost the more energetic of two cones
       that differ in the sum's lowest bit, and a sum of 1 gave an energy
       field of 0.
     - serious
     - Rank on the full 14-bit sum, publish (S+1)>>1, only matching cones are
       candidates.
     - ``boundary``
   * - R6
     - An unsigned time key sorted negative times last.
     - serious
     - Signed compares everywhere, key {~time[7], time[6:0], cell index}.
     - ``boundary`` (mixed signs, -128 and 127)
   * - R7
     - The reset reached the request queue two cycles late and erased an
       accepted request, and a gated sorter bank kept old candidates through
       a reset.
     - serious
     - Ready and valid outputs forced low from the first cycle of a reset
       until it has reached every tile; clock gates forced open during
       reset.
     - ``reset_core``
   * - R8
     - An AXI reset alone left the tiles on old thresholds while the
       registers read back their reset values.
     - serious
     - Settings live on ``clk`` and the core reset; an AXI reset clears only
       the slave's handshake state.
     - ``reset_axi``
   * - R9
     - SRAM columns two and three were reachable only across column one on
       M6, 106% to 121% of the tracks.
     - serious
     - Columns one and two face a shared 20 um channel, column three faces a
       15 um channel on the east edge.
     - Top placement and global route, and the floorplan check of macro
       orientation
   * - R10
     - The result path and the track lanes overflowed the strips and the
       centre channel.
     - serious
     - Two-beat results, track lanes in the strips, 30 um strips, a centre
       channel with clock, configuration, reset and scan only.
     - Top global route, and the latency assertion in every run
   * - R11
     - A 64 x 126 um tile could not hold 38,000 cells at 68%.
     - serious
     - Tile and die sized from the first synthesis.
     - First synthesis, and the floorplan check of utilization
   * - R12
     - A lost end marker stalled a stream, and a readout after a core reset
       could return old data.
     - minor
     - A crossing also closes on a later crossing's word or a time-out; a
       crossing from before the last core reset reads as not available.
     - ``errors``, ``reset_core``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset with the south and track streams 16 cycles ahead
       of north, the south tiles never saw the crossing that the north tiles
       reported first, and the merger waited for ever.
     - serious
     - The top picks a first crossing F that no stream has started, two
       after the highest seen, and every unit starts there.
     - ``reset_core`` (offset streams)
   * - S2
     - A lone end marker from an empty edge could come late in its window,
       after the other streams' last words, and break the 28-cycle limit.
     - minor
     - Interface rule: a lone marker comes no later than the crossing's last
       word on the other streams; the latency counts from the last marker
       too.
     - ``offsets`` (lone markers at the latest allowed cycle)
   * - S3
     - Two crossings ending in adjacent cycles gave 29 cycles for the second
       header with a 25-cycle engine.
     - serious
     - The merge starts on the first result beat (24 cycles), and a result
       waits in the merger's queue for the record ahead, so the second
       header leaves at 28.
     - ``offsets`` (adjacent crossing ends)
   * - S4
     - One missing track word at the head of a lane's FIFO blocked the rest
       of the crossing, and dropping on any mismatch could discard good
       pairs.
     - serious
     - Indices strictly increase on each lane within a crossing; when the
       heads differ, the earlier one is dropped at once.
     - ``errors`` (orphan at a join head)
   * - S5
     - With an ID that restarts every orbit, a 12-bit age refused crossings
       across the wrap, and crossing 0 shared an address with 3,072.
     - serious
     - IDs wrap at 3,564; the age is computed modulo 3,564 and the buffer is
       addressed by an internal sequence number.
     - ``offsets`` and ``readout`` (runs across the wrap)
   * - S6
     - A settings update for crossing 101 chosen at cycle 0 could reach a far
       tile after crossing 101 had started there.
     - serious
     - The commit applies from the newest started crossing plus 14, one past
       the longest jump, which leaves at least 32 cycles for the broadcast.
     - ``config``

Review of the first join change for lost cones
----------------------------------------------

A first change of the join dropped a run of three or more orphans at a
crossing's close in one cycle, where the merge drops two a cycle. A reviewer
who had the specification and the change alone worked the cases below through
it. It passed ``offsets_heavy_loss`` at 28 cycles (seeds 1 to 3) but not the
orphan runs, and it was reworked with these findings into the change reviewed
in the next section. The Fix column gives the state after the rework. Runs
are those of ``tests/run_bench.sh``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Orphan track words at a crossing's end still went two a cycle when two
       or more words of a later crossing were stored behind the run. Eight
       orphans with a two-cycle follower gave 30 cycles; sixteen with an
       ordinary follower gave 31, and lost pairs in the crossings after it.
       On the cone side, with the track stream 16 cycles late, eight orphans
       made the cone FIFO refuse three cones of the next crossing.
     - serious
     - a look-ahead drops track words against the nearest kept cone up to
       8 stages out, which covers 8 and 16 orphans; longer runs with the
       track stream leading stay open (F1)
     - ``orphan_burst_long``, ``orphan_follower``
   * - J2
     - Orphans at a crossing's start were not addressed: they drain two a
       cycle, and the pairs behind them one a cycle. Eight lost at the start
       put the one-cycle crossing after it at 31 cycles; sixteen lost pairs
       (delayed-jet count 444 against 454 in crossing 2038) and left both
       unmatched counters wrong.
     - serious
     - the look-ahead clears up to 16 orphans at a start; more stay open (F2)
     - ``orphan_burst``, ``orphan_burst_long``
   * - J3
     - A stream that jumps four or more crossings, as the interface allows
       after missing markers, made the skip take the new crossing's stored
       words for orphans of the current one, since crossings were compared
       modulo 4: 56 candidates and 12 unmatched cones where 68 and 0 were
       due, and the sorter's check on a bank reached in its clear cycle
       fired. The join before the change handles it.
     - serious
     - stored words carry a run number into a table of four whole crossing
       IDs a FIFO; jumps of 4, 8 and 11 are handled, 12 and more not (F4)
     - ``crossing_jump``
   * - J4
     - ``offsets_heavy_loss`` with seed 4 loses one candidate (delayed-jet
       count 352 against 353 in crossing 32, unmatched cones one too high),
       with and without the change: the cone FIFO refuses a cone with a
       partner when a run of track words is lost while the track stream is
       late.
     - serious
     - the FIFOs count their two window registers as entries, and a cone
       that meets a full cone FIFO evicts the oldest one
     - ``offsets_heavy_loss`` with ``SEED=4``, ``late_track_loss``
   * - J5
     - Runs of one or two orphans, runs of 3 to 32 with at most one word
       behind, a lost ``last``, a reset in mid-drain, both sorter banks, the
       one-cycle follower across the orbit wrap, a full FIFO and saturation at
       127 were worked through and found right.
     - none
     - none needed
     - ``offsets_loss``, ``offsets_heavy_loss``, ``reset_core``, ``errors``

Review of the reworked join change
----------------------------------

The rework added the look-ahead, full crossing IDs in the FIFOs and the
eviction. A second reviewer, again with the specification and the change
alone, worked the cases through it, and ran a small tile bench and a copy of
the bench with the orphan limit raised from 16 to 34. Every run of
``tests/run_bench.sh`` passes on the change (``offsets_heavy_loss`` with seeds
1 to 6 too). Their stimuli are given, and none is in the bench yet except
where named. The change was then taken back (commit a9967f2): with F3 open,
the mutant that counts a refused track word in the other bank survived the
top's mutant check, and no test that passes can fill the track FIFO before F1
to F3 are fixed. The present join, which drops a word alone at its FIFO head
once its partner can no longer come, fixes F1 to F3 as the Fix column says.
The others are open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With the track stream 16 cycles ahead, orphans at a crossing's end
       still drain two a cycle, since the next crossing's track words are
       stored behind the run and the skip needs at most one there: 8, 12 and
       16 lost cones at the end of lane 0 make the record 3, 5 and 7 cycles
       late (about 27, 29 and 31 cycles); a one-cycle follower adds 4.
     - serious
     - A lone track word is compared with the oldest cone on its way down
       the lane, and dropped once the cone stream has closed its crossing
       there with none of its cones on the way. Track words that wait behind
       the crossing's last pair are counted as dropped in the cycle of that
       pair and skipped in the next, so 16 lost cones at the end of every
       lane with the cone streams 16 cycles late keep 24 cycles.
     - ``orphan_burst``, ``orphan_burst_long``, ``orphan_follower``,
       ``orphan_last_pair``
   * - F2
     - The look-ahead sees a cone 8 cycles before the join, so it drops at
       most 16 track words ahead of it; more orphans at a crossing's start
       delay the pairs and the close.
     - serious
     - The look-ahead spans lane stages 3 to 10, and a track word that has
       waited 15 cycles with no cone of its crossing on the way is dropped,
       so runs of up to 33 lost cones at a start keep 24 cycles.
     - ``orphan_burst``, ``orphan_burst_long``
   * - F3
     - Tail orphans hold the 34-word track FIFO until the cone stream closes
       the crossing, and the leading track stream's next crossing is refused
       there: with 20, 24 and 34 lost cones, 4, 8 and 18 matched pairs of the
       next crossing are lost. It existed before the change.
     - serious
     - A word alone at its FIFO head is dropped after the longest wait that
       the 16-cycle pair distance allows (23 cycles for a track word), so the
       track FIFO holds at most 24 words and refuses none.
     - ``late_track_loss``, ``offsets_heavy_loss`` with ``SEED=4``
   * - F4
     - After a jump of 12 or more crossings, the tile closes the skipped ones
       one every two cycles while the new crossing's cones fill the cone
       FIFO, and the eviction throws out cones whose track words are there:
       crossing 112 after 100 gets 66 pairs of 68.
     - serious (error recovery)
     - The close tells an empty crossing in its wait cycle and steps through
       skipped crossings at one a cycle from two cycles after the front has
       seen the jump, the first of them right after the crossing before the
       jump when the port is free, about 15 before it slows to the merger's
       rate, so the new crossing is the tile's next one while its cone FIFO
       holds at most J - 9 cones of it. The interface allows no longer
       jump (at most 12 skipped crossings).
     - ``jump_pairs`` (jumps of 13, 12 and 10 to 20 cycles of pairs on all
       streams together), ``jump_follower_long``, ``crossing_jump``
   * - F5
     - The claim that an evicted cone is an orphan needs each pair's two
       words in the same slot of their windows, which the interface does not
       state: cones 0 to 19 in cycles 0 to 19 with their track words in the
       last 20 slots of a window starting at 16 lose two pairs. The earlier
       refusal lost one here too.
     - risk
     - open: state the per-pair alignment in the interface, or deepen the
       FIFO
     - the stimulus above (not yet in the bench)
   * - F6
     - Refused and evicted words are counted by crossing parity, so a word two
       or more crossings ahead is counted in the current record, or lost in
       its bank's clear cycle (the sorter's check fires in F4).
     - serious (error recovery)
     - closed: up to the longest jump that the interface allows, no word is
       refused while the close steps through a jump
     - as F4
   * - F7
     - A run of 33 or 34 track words wraps the run span to 1 or 2 and waits a
       cycle before the skip; counts stay right.
     - remark
     - none needed
     - the reviewer's bench at 33 and 34
   * - F8
     - The run table holds three runs a FIFO under the interface's rule that
       a crossing starts at least 34 cycles after the previous one; the check
       against the oldest stored run catches a clash.
     - remark
     - none needed
     - the run-clash assertion

Review of the join on cone tags
-------------------------------

The join on cone tags (commit 1884762, not on the main line) pairs each
cone's tag with the track words at lane stage 3 and queues the decision for
the cone's features at the end of the lane. A third reviewer, with the
specification and the change alone, worked the cases through a copy of the
tile's unit bench that compares every crossing with a reference pairing on
crossing, lane and index regardless of timing. The top bench was not run in
this review. Orphans at a crossing's start and end with the next crossing
back to back, lost markers (closed by the next crossing across the orbit wrap,
by the 68-cycle time-out, and "two after"), a reset at ten points of a drain,
and the bank of every count gave no finding. Cycles are at the tile's ports,
where a track stream 16 cycles late at the top is 18 cycles late.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A pair's two words may lie up to 51 cycles apart at the tile, since
       each stream places a crossing's words anywhere in 34 cycles and the
       streams may be offset by 16. The tag FIFO gives up its oldest tag at
       22 entries with the first merge step, so the second step drops only
       that tag's partner and the FIFO stays full: with cones 0 to 4 of lane
       0 lost, the rest sent from the window's first cycle and the track
       stream 16 cycles late, 8 pairs are lost (13 with 6 lost cones). The
       track FIFO does the same at 19 entries.
     - serious
     - closed by the interface, which now bounds a pair's distance at 16
       cycles at the block
     - the reviewer's unit cases 24, 3556 and 3558 (not yet in the bench)
   * - T2
     - 20 cones in 20 cycles with their track words in the last 20 cycles of
       a track window 16 cycles late: the cone FIFO gives up five cones at 16
       entries, their tags still pair, and the skip discards those decisions,
       so five pairs are lost and their five track words are never counted
       in ``UNMATCHED_TRACKS``.
     - serious (counters)
     - open
     - unit case 27; a bench check that every word entering a tile is in a
       pair or counted
   * - T3
     - A jump of 20 crossings loses all 68 pairs of the new crossing and 38
       of the next, since the close steps through the skipped ones at one
       result every five cycles while the new words are given up. Totals of
       the counters stay right.
     - error recovery
     - closed by the interface, which allows no jump of more than 13
       crossings; the close steps about 15 skipped crossings at one a cycle
       (F4)
     - ``crossing_jump_long``
   * - T4
     - Markers are kept by crossing modulo 4, so after a jump of 5 or more a
       skipped crossing takes the markers of the new one: 29 is reported
       with both markers and 33 with none. ``MISSING_LAST`` totals stay
       right, the records' flags do not. The main line keeps its markers the
       same way; it was not run there.
     - remark
     - Markers are kept by crossing modulo 16 and the close takes a
       crossing's flags when it steps on to it, so after a jump of up to 13
       no crossing shares its slot with one that the close still holds.
       After a longer jump the close keeps the range of crossings that the
       jump passed over, and a crossing in it takes no marker and leaves its
       slot alone, as does an empty crossing.
     - the tile unit bench's jumps from 55 to 68 and 68 to 84,
       ``all_skip``, ``jump_pairs``, ``marker_slot``, ``marker_jump``,
       ``queue_runs_aligned``
   * - T5
     - The first crossing after a jump waits behind the records of the
       skipped crossings: 32 cycles after its last word at the tile, against
       13 without the jump. The interface lifts the latency limit only for
       crossings closed without a marker.
     - risk (the interface does not cover it)
     - closed by the interface, where the latency limit does not apply to a
       crossing whose header waits behind such a record
     - unit case 28 to 33, measured at the top
   * - T6
     - The join's own loss check accepts only partners within 18 cycles, so
       T1 and T2 pass it silently.
     - test gap
     - open
     - a comparison with a reference at the tile, as in the reviewer's bench
