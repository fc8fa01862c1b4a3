Mends: words behind a lane's last pair, split edges, a commit that a jump reaches, shared marker slots
======================================================================================================

Four defects found against the interface after the mends of
``runs/defects_m5.rst`` were mended together. Each has a bench run that fails
on the RTL before the mends (commit 0b6c009) and passes after them, except
the case of the second part that the queue cannot hold, which stays listed.
Both levels were laid out again from the files of commit 526af4c, whose RTL,
constraints and flow are those of the landing.

At the same time the interface gained a bound on jumps: a stream skips at
most 12 crossings in a row, and after a longer jump the trigger stream is
not defined until a core reset. The mends of the marker slots and of the
commit rely on it.

Track words behind a lane's last pair
-------------------------------------

Track words without a cone that waited in the track FIFO behind a lane's
last pair could leave only after that pair, two merge steps a cycle, so two
or three of them put the close one cycle late (25 cycles, and 29 for a
crossing right behind), and 16 of them with the cone streams 16 cycles late
gave 32 cycles (``orphan_burst_long``, ``orphan_follower``).

The track FIFO now records where the current crossing's words end. Once the
cone stream has closed the crossing eight cycles up the lane and no cone of
it is left in the cone FIFO, announced or on its way, the join counts every
track word of the crossing that is not paired in that cycle as dropped, up
to 30, and in the next cycle moves the read pointer past them. The close
can take the crossing in that same cycle. The drop count from the join
through the match to the sorter is five bits wide for track words.

=======================  ==================  =================
Run (seed 1)             Before              After
=======================  ==================  =================
``orphan_last_pair``     25 and 29 (fails)   24 and 28
``orphan_burst_long``    32 (fails)          24, worst 28
``orphan_follower``      32 (fails)          24, worst 27
=======================  ==================  =================

The figures at 27 and 28 are headers that wait behind the record before
them.

Skipped crossings that split the edges
--------------------------------------

After a skip in which one cone edge and the track stream showed some of the
skipped crossings and the other edge none, a tile of the other edge could
close the first skipped crossing only when its own lanes showed a later one,
while the fast edge's tiles had sent an empty result, a result with markers
and another empty result, three entries of each merger queue. The next
result overflowed the queue (``split_edges``, at cycle 125 of the case as
found).

Each queue entry now holds one result and a count of the empty results that
came just before it, and a fourth entry behind the three holds a count
alone. A fast tile's queue then needs one entry for each result that is not
empty, and runs of empty results cost nothing. ``split_edges`` (eight
splits, jumps up to 13, up to four runs of empty results) passes with every
record in order.

The queue still overflows when the slow tile's cone edge and the track stream
both skip crossings that the other edge frames with its markers
(``blind_edge``, from 4 such crossings on). The fast tile then sends a result
that is not empty for each of them, and the slow tile learns that they are
over only at the next crossing. Up to 12 such crossings would need nine more
entries a tile, about 14,000 flops in the top, which the top's cell budget
does not allow. ``blind_edge`` stays as a listed miss in ``signoff/pending``::

    %Error: djt_output_queue.sv:260: Assertion failed in djt_tb.dut.u_output.u_merger.g_tile[6].u_queue: merger result queue overflow

A commit that a jump reaches
----------------------------

C was the newest crossing started three cycles before the write plus two.
After a skipped crossing that crossing could start on the pins at once,
before the configuration broadcast reached the lanes 13 cycles after the
write, so its first cones were qualified with the old settings
(``commit_into_jump``: a COMMIT from 30 to 42 cycles into a crossing that
every stream follows with a jump of two).

C is now the newest crossing started three or more cycles before the write
plus 14. A stream reaches at most the newest plus 13 in one jump, and starts
the crossing after it no sooner than 34 cycles later, so C starts on the pins
at least 32 cycles after the write and 21 cycles after the lanes hold the new
C. A commit before F still applies from F. The commit stays pending about 14
crossings, so a held second commit now answers within about 500 cycles, where
it took about 90. The sequencer alone changed; the tile is as it was.

The bench runs that commit (``config``, ``reset_axi``, ``commit_jump``,
``settings_past_c``, ``commit_tile_behind``, ``jump_commit``,
``commit_into_jump``) space their commits at least 15 crossings apart and
allow 520 cycles for a held commit. ``commit_into_jump`` fails on the old
sequencer with the model's old rule (record of crossing 2362, the crossing
the jump lands on: delayed-jet count 130 where 122 are due) and passes now.

A marker slot shared across a jump
----------------------------------

The marker flags were kept by crossing modulo 4 and read by the close only
at a crossing's read. After a jump of 4, 8 or 12 the markers of the new
crossing landed in the slot of the crossing before the jump, which closed
only then, took them as its own and cleared the slot, so the new crossing
was counted without its markers (``marker_jump``: ``MISSING_LAST_TRACK`` grew
by 4 where 3 were due).

The flags are now kept by crossing modulo 16, and the close takes a
crossing's flags into registers as it steps on to its wait cycle, when both
streams have closed it. After a jump of up to 13 the oldest crossing that the
close still holds is at most 14 behind the newest, so no marker reaches its
slot. The same change covers an empty crossing that took a later crossing's
marker between its wait cycle and its read. ``queue_runs_aligned`` (jumps of
24 and 20) passes too.

Bench
-----

The interface's exemption from the latency limit now carries down a chain of
headers that each wait behind an exempt record with the port busy, and the
bench follows it, so ``queue_held_follow`` (a crossing right behind the new
crossing of a jump of 13, while another tile held the crossing before the
jump until its time-out) passes with its headers at 30 cycles.

The sign-off bench's twelve runs now go on after a core reset with the
checks that caught the last draw's survivors outside the twelve (``+then``):
``offsets`` with ``orbit_steps``, ``boundary`` with ``jump_follower_long``,
``config`` with ``commit_tile_behind``, ``errors`` with ``marker_slot`` and
``lost_runs`` with the new ``queue_held``, all within the interface.

``tests/run_bench.sh`` with ``BENCH_OPT=-O0`` and seed 1, on the bench of
commit 1cf235d (unchanged since), passes 47 of its 48 runs, the twelve of the
sign-off bench among them; the miss is ``blind_edge``. The worst header comes
28 cycles after its crossing's last word: in ``offsets`` and
``orphan_burst_long`` behind the record before it, and in
``jump_follower_long`` right after the new crossing of a jump of 13.
``split_leap_long``, which leaps 600 crossings and runs only when named,
still stops on the merger's count of empty results. On the bench of commit
a3842a4, which adds the checks of ``mutants_m6.rst``, 49 of 51 runs pass; the
misses are ``blind_edge`` and ``lagging_commit_behind``.

Layout
------

Synthesis gives 7,470.7 um2 for the tile (7,411.0 before) and 9,201.5 um2 for
the top's own logic (9,024.1 before), 59,832 cells against the 60,000
planned.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed utilization
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - DRC
     - GDS (sha256)
   * - ``djt_tile``
     - 72.7% (limit 73%)
     - +15.2
     - +7.5
     - 0
     - a3f30859...
   * - ``djt_top``
     - 6.5% of the die
     - +9.1
     - +9.5
     - 0
     - c9cb1fed...

The tile's global route ends with one gcell edge one track over its adjusted
capacity (M2, 16 of 15) over lane 1's track FIFO, whose skip logic is new;
the flow stops there unless the row is listed, so it is listed in
``signoff/pending``, and detailed routing leaves no violation. The top's
global route also ends with one edge one track over (17 of 16), in place of
the earlier 24 of 23, and detailed routing leaves no violation there either.

Sign-off
--------

A first whole run of the tile on the layout made from 526af4c was stopped
unfinished at a landing. The next one, on the bench of commit 463c1a2, passed
26 checks and failed the mutant check (25 of 30 where 26 are due), because
the mends had changed the draw. Checks for the survivors were then added
(``mutants_m6.rst``), and the tile's whole run on the bench of commit a3842a4
(``signoff run signoff/djt_tile.toml -j 8 --record``, 14:21 to 15:38 UTC)
gave SIGNOFF PASS with 27 checks passed::

    SIGNOFF PASS djt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    setup  func SS   0.016025 ns   g_lane[0].u_lane.u_prefix.local_sum_q[96]/QN to g_lane[0].u_lane.u_prefix.prefix[110]/D
    hold   func FF   0.007427 ns
    coverage lines 99.752 %, branches 98.392 %
    mutants all 26 of 30, control 20 of 20
    ir drop/VSS 0.599 % (at most 0.8)

The top ran in groups on the same layout, each with its own ``--out``:

=============  ==========================================================  ==========================
Group          Checks                                                      Verdict
=============  ==========================================================  ==========================
top_lt29       size, structure, equiv, rtl, crossings, electrical,         9 passed
               parasitics, slack (42 of 42), corners
top_lay29      grid, placement, lvs, macros                                4 passed
top_func31b    design, bench (16 of 16), coverage (99.5%, 98.1%),          4 passed
               mutants (27 of 30, control 15 of 20)
top_gate31     gatesim (24 of 24)                                          1 passed
top_levels31   levels, after the tile's whole run                          1 passed
top_lay31b     routing (6 of 6), power, ir (1.78%)                         3 passed; its drc stopped
top_drc31      drc (448 windows, 9 jobs)                                   1 passed
=============  ==========================================================  ==========================

An earlier function group on the bench of 463c1a2 (top_func31) failed only
the mutant check, with 13 of 20 in control logic. A first run of the layout
group was killed by the machine running out of memory while too many runs
shared it, and was started again. Its drc ran at three jobs and was
stopped once a drc run of its own at nine jobs had passed::

    PASS  drc          3 of 3 items passed, 4023 s
            note: the deck ran on 448 of the die's 2240 windows; --seed draws others

The top's sign-off slack is +9.3 ps for setup at SS (from ``trk_index[49]``
into the track feeder) and +9.4 ps for hold at FF. ``make check-timing``
gives +3.4 ps and +7.5 ps flat across the hierarchy, 60.3 ps of skew and
620.7 ps of insertion delay at SS, and no constraint finding in either mode.
``make check-mix`` gives 95.0% of flops behind clock gates and 8.0% SLVT
cells. ``make check-power`` gives 399.5 mW at full load, 8.6% of it at idle
and 34.3% at quarter load, at TT.

The top's constraint audits are the tool row ``djt_top_constraint_audits``,
so no whole top run was tried. A group run of them alone (sdc, constrained,
exceptions, clocks) started at 12:21 UTC to see whether they now finish
sooner. The audit of the functional mode alone ran on one core from 13:26
to 16:49 UTC, and the scan shift audit that followed could not end before
this landing, so the tool row stays.

Left open
---------

* ``blind_edge``, above.
* ``lagging_commit_behind`` (``mutants_m6.rst``): a held second commit that
  reaches tile 0 while it still steps through three jumps of 13 in a row
  gives the crossing before C the first commit's threshold sets.
* Found by reading the RTL and not run: F, like C before this change, is the
  newest crossing seen plus two, and a jump can reach it before the start
  message reaches the tiles, so the first words of F in a tile could be
  discarded as words of an earlier crossing.
* ``all_skip``, ``split_leap``, ``queue_runs``, ``queue_runs_aligned`` and
  ``jump_commit_behind`` jump further than the interface now allows and still
  pass; ``split_leap_long`` fails there and runs only when named.
