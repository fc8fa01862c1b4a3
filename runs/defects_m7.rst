Mends: blind tiles' empty results, and a held commit behind a lagging tile
==========================================================================

The third round of mends (``defects_m6.rst``) left two listed misses:
``blind_edge``, where a south tile's merger queue overflowed while the north
edge and the track stream skipped crossings that the south edge framed, and
``lagging_commit_behind``, where a held second commit reached tile 0 while it
still stepped through three jumps of 13. Both are mended in the top alone.
The tile's RTL is unchanged, and its layout, rebuilt from the same files,
gives the same GDS (a3f30859...).

Empty results taken ahead of a blind tile
-----------------------------------------

A tile whose own lanes and markers show nothing of a run of crossings learns
that they are over only when it sees a later one, while a tile of the other
edge closes each of them with a result that is not empty. The merger's
queues hold three results a tile, and the interface allows runs of 12.

The top sees every lane of every stream, so the stream watch now keeps, for
each tile and each of its two streams, how far the newest crossing that the
tile's lanes or that stream's marker showed lies ahead of the merger's next
crossing H (four bits, 0 for before H). The feeders give one shown bit a
tile and stream, and the watch counts H itself from F, one up a merge. When
both counts of a tile are 0 and some stream has shown H + 2, nothing of H can
come to that tile within the framing rules, so its result of H is empty.
That tile's queue, when it is empty, then takes an empty result at once,
and it drops the tile's own result when it comes. The interface states the
rule as a close of its own ("In a tile whose own lanes and the markers of
its two streams have shown neither a crossing nor any later one ..."), and
the model follows it. A new assertion stops the simulation if a queue drops
a result that is not empty.

The first version kept a 12-bit crossing and a modulo compare for each tile
and stream in the watch, and took every lane's valid bit there. Its global
route ended 1,136 tracks over in the centre channel, where the watch sits,
and synthesis gave 62,266 cells. A second version with the four-bit counts
still took the merger's crossing ID across the centre channel (71 tracks
over). The version laid out counts H in the watch, so only the merge pulse
crosses.

===========================  ===========================================  ================================
Run (seed 1)                 Before (c3296b5)                             After
===========================  ===========================================  ================================
``blind_edge``               merger queue overflow, tile 6                passes, 44 records
``blind_lanes`` (new)        merger queue overflow, tile 4, cycle 1155    passes, 50 records, 24 readouts
``lagging_commit_behind``    delayed-jet count got 19 expected 24         passes
===========================  ===========================================  ================================

``blind_lanes`` has runs of 4, 6 and 8 crossings whose pairs lie only on
the south lanes and track lanes 8 to 15, with the north and track markers
lost, so the north tiles' streams are not skipped as a whole.

The new assertion was seen to fire once on a bad input: with the watch's
cone count left out of the flag (a scratch copy of the RTL, not committed),
``split_edges`` stops with::

    %Error: djt_output_queue.sv:288: Assertion failed in djt_tb.dut.u_output.u_merger.g_tile[3].u_queue: merger dropped a tile result that is not empty

A held commit behind a lagging tile
-----------------------------------

A tile puts a pending commit in force when its current crossing reaches C.
After jumps that a tile steps through at the merger's rate, it can still be
short of C when every stream has shown C, and the held second commit then
made it put the first commit in force for the crossings before C. The commit
now stays pending until the merger has taken every tile's result of C - 1
as well, which the watch sees as its count of H reaching C. The interface's
description of a pending commit says so.

Bench
-----

``split_leap``, which leaps 600 crossings and so lies outside the
interface, had the north edge leap first. Under the new close rule the north
edge's leap closes, unseen, crossings whose south markers were still to
come, which the framing rules no longer allow, and the model reports that
stimulus (``tile 4 gets a word or marker of crossing 1905 after closing it
unseen``). The south edge now leaps 8 cycles before the north edge and the
track stream 8 cycles after, and the counters are read once the records
stop. The check it was written for (the close's skip span) still fails when
bit 9 of that span is held at 0.

Layout
------

Synthesis gives 61,211 cells for the top's own logic (59,832 before) and
19,000 flops, against 90,000 cells allowed and 60,000 planned. Both levels
were laid out from the files of commit bb9c0c0.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Global route overflow
     - DRC after routing
     - GDS (sha256)
   * - ``djt_tile``
     - +15.2
     - +7.5
     - 1 track
     - 0
     - a3f30859... (unchanged)
   * - ``djt_top``
     - +7.6
     - +10.0
     - 162 tracks
     - 0
     - b5514c84...

The top's global route ends with 162 gcell edges one track over (63 on M2,
99 on M4), in the centre channel beside the stream watch, where it ended with
one before; detailed routing leaves no violation. The row in
``signoff/pending`` gives the figures.

Sign-off
--------

The tile's whole run (``signoff run signoff/djt_tile.toml -j 4 --record``,
21:22 to 23:09 UTC, on the bench of commit d51022e) gave SIGNOFF PASS with 27
checks passed and the same figures as the last round's whole run on the same
layout::

    SIGNOFF PASS djt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    mutants all 26 of 30, control 20 of 20
    ir drop/VSS 0.599 % (at most 0.8)

A first whole run of the tile, started on the bench of c5cfd52, was stopped
when the survivor checks were merged, so that the record names one bench.

The top ran in groups on its new layout, each with its own ``--out``:

=============  ==========================================================  ==========================
Group          Checks                                                      Verdict
=============  ==========================================================  ==========================
top_lt32       size, structure, equiv, rtl, crossings, electrical,         9 passed
               parasitics, slack (42 of 42), corners
top_drc32      drc (448 windows, 4 jobs, 6,251 s)                          1 passed
top_func32     design, bench, coverage, mutants, on the bench of c5cfd52   mutants failed (25 of 30,
                                                                           13 of 20)
top_func32b    design, bench (16 of 16), coverage (99.6%, 98.2%),          4 passed
               mutants (27 of 30, control 15 of 20), bench of d51022e
top_lay32b     grid, placement, lvs, macros                                4 passed
top_gate32     gatesim (24 of 24), bench of d51022e                        1 passed
top_levels32   levels, after the tile's whole run                          1 passed
top_route32c   routing (6 of 6), power (4 of 4), ir (0.64%)                3 passed
=============  ==========================================================  ==========================

The new draw's survivors and the checks that now catch four of them are in
the record of the fourth round's mutant survivors. The first runs of the
layout groups (top_lay32, top_route32) were killed by the machine running
out of memory while six sign-off runs and two bench builds shared it, and a
second routing run was stopped to leave room for the CI replica; each was
run again.

The top's sign-off slack is +7.4 ps for setup at SS and +10.0 ps for hold at
FF. ``make check-timing`` gives +2.9 ps and +7.5 ps flat across the
hierarchy, 48.5 ps of skew and 579.4 ps of insertion delay at SS, and no
constraint finding in either mode. ``make check-mix`` gives 94.9% of flops
behind clock gates and 8.2% SLVT cells, and ``make check-power`` 399.8 mW at
full load, 8.8% of it at idle and 34.4% at quarter load, at TT. The constraint
audits of the top were not run (tool row ``djt_top_constraint_audits``).

CI's steps (``.ci/run``) on a fresh clone of d51022e with an empty HOME passed
12 of 12 in 2,080 s. ``tests/run_bench.sh`` with ``BENCH_OPT=-O0`` and seed 1
passes all 53 runs on d51022e.

Left open
---------

* Found by reading the RTL and not run: F is the newest crossing seen plus
  two, and a jump can reach it before the start message reaches the tiles,
  so the first words of F in a tile could be discarded as words of an
  earlier crossing.
* The counts are conservative. A tile whose newest crossing lies 14 or more
  ahead of the merger's keeps its count at 15 until its lanes or markers show
  another crossing, and so does every tile after a start until then, and a
  tile is not taken as blind in the meantime. No bench run has such a case
  in which a queue fills.
