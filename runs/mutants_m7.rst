Mutant survivors after the fourth round of mends
================================================

The mends of "Mends: blind tiles' empty results, and a held commit behind a
lagging tile" changed the top, and with it the top's draw
of mutants. On the new draw the top caught 25 of 30 over all modules (bar 26)
and 13 of 20 in control logic (bar 14). We made each survivor with the
sign-off's own mutated design, switched by ``+signoff_mutant``, and either
wrote a check that catches it or worked out why no port of ``djt_top`` can
show it. The RTL was not changed.

All modules
-----------

Two of the five survivors are caught by new checks, each run after a core
reset behind a sign-off run that had no check of its own, so the sign-off
bench still has twelve runs: ``idle`` goes on with ``blind_tile`` and
``quarter`` with ``commit_rest``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Check
     - First failing line on the mutant
   * - 1
     - the north feeder's shown bit of tile 2 held at 1
     - ``blind_tile``
     - ``record of crossing 2719: delayed-jet count got 178 expected 54``
   * - 27
     - the stream watch never loads the end of the commit's window
     - ``commit_rest``
     - ``STATUS read at cycle 2327 shows no commit pending, but a stream has
       not started crossing 2418``

Survivor 1 makes tile 2 take the north crossing ID as its own in every
cycle, so the watch never finds tile 2 blind while the other north tiles
see a crossing. ``blind_edge`` and ``blind_lanes`` do not show it, because
there the whole north edge is blind and the north crossing ID never shows
the blind crossings. ``blind_tile`` has six crossings with pairs on every
lane but tile 2's and with the north and track markers lost. Tile 2 learns
that they are over only from the full crossing 70 cycles later. On the
mutant the merger waits for tile 2's own results meanwhile, and the other
tiles' results of the run outgrow their queues of three. The check commits
the busy settings first and fails if they apply after the run.

Survivor 27 leaves ``window_end_q`` at its power-up value, and the sign-off's
simulator starts every flop at all ones, so the window ends at 4,095. For a
C below 1,782 the window test then reduces to "C or later", which is right
for every crossing a stream can show next. For a C of 1,782 or more the
window wraps and every crossing counts as C or later, so the commit stops
pending as soon as the merger has passed C - 1. No earlier run read STATUS
between that point and the start of C with such a C. ``commit_rest`` commits at crossing 2,404, so C is 2,418, and
rests every stream for 100 cycles after C - 1, which closes on its markers.
STATUS is polled through the rest, and the bench's pending rule (a commit is
pending until every stream has started C) fails on the mutant. Had the flop
started at 0, every commit below 1,782 would stay pending for good, and
``lagging_commit`` catches that (``COMMIT write was not answered``).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it is not observable
   * - 13, bit 0 of tile 1 lane 1's ``qual_before_q`` reset image
     - The bit is the lowest bit of the cell threshold, and a threshold of 1
       in place of 0 only drops cells of zero energy, which count as zero
       either way. The start also replaces the reset image with the written
       one before the tile takes up F.
   * - 14, ``divisor[8]`` stuck at 1 in tile 6's ``divisor == 0``
     - The reason given after the second round of mends holds: only a cone
       with S = 0 gets a fraction of 31, and such a cone matches no set.
   * - 22, ``read_issue`` stuck at 1 in output SRAM 4's enable
     - The reason given after the second round of mends holds for the same
       enable: the macro also reads while idle, and the read buffer loads
       only in the cycle after an issued read.

Each survivor ran on all twelve sign-off runs with the sign-off's own
switches, which start every flop at all ones. Only the run named above fails
on each caught one, and none fails on 13, 14 and 22. Both checks pass on the
unmutated design.

``blind_edge``, ``blind_lanes`` and ``split_edges`` cannot yet run behind
``+then``: they count every record judged since the start of the run, so on
the unmutated design ``idle`` followed by ``blind_lanes`` reports ``90
records judged, 50 crossings from F``. The new checks count their own
records.

Wall times on a shared machine, seed 1, for the RTL bench built with
``-O1`` and for the sign-off's mutated bench at N = 150 (``-O0``):

=============================  ============  ============  ================  ================
Run                            RTL, before   RTL, after    Mutated, before   Mutated, after
=============================  ============  ============  ================  ================
``idle`` + ``blind_tile``      0.3 s         0.5 s         2.0 s             4.1 s
``quarter`` + ``commit_rest``  0.4 s         0.5 s         2.4 s             4.0 s
=============================  ============  ============  ================  ================

The twelve runs pass on the RTL bench in 25.4 s together.
