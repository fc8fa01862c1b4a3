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

Control logic
-------------

Two of the seven control survivors are now caught. ``blind_commit`` is a new
check that runs after ``reset_axi``, and ``orbit_steps`` (after ``offsets``)
now commits once in its last steps round the orbit, so the sign-off bench
still has twelve runs.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Check
     - First failing line on the mutant
   * - 92
     - tile 5 does not put the pending settings in force when an apply
       meets them
     - ``blind_commit``
     - ``record of crossing 2437: delayed-jet count got 454 expected 443``
   * - 107
     - tile 0's bank 1 set target is written only at a start
     - ``orbit_steps``
     - ``record of crossing 1903: delayed-jet count got 167 expected 163``

Survivor 92 was caught in the previous rounds by a second commit that
reached a tile before it had closed the crossing before C. The commit now
stays pending until the merger has taken every tile's result of C - 1, so
this can only happen in a tile that the merger takes as blind. In
``blind_commit`` tile 5 closes C - 2 and then sees nothing of C - 1 to C + 2
(its lanes are empty and the south and track markers are lost, while the
other tiles' pairs frame every stream). Once C + 1 starts, the merger takes
tile 5's empty result of C - 1, the held second commit goes out, and its apply
reaches tile 5 with C - 1 still its current crossing. Tile 5's pairs of
C + 3 must then be judged by the first commit's settings. The check does this
from each sorter bank, with the first commit changing every setting.

Survivor 107 writes bank 1's set target at a start and never again, so the
bank is loaded again at every advance except the one that makes A, the odd
one of F and F + 1, its target again one orbit later. "Control mutants of
the top on the mended RTL" describes the same mutant and its check at the end of ``all_skip``. That
check no longer works, because its commit, written while A - 2 is the newest
crossing, now applies from A + 12, and its leaps of 100 crossings lie outside
the interface anyway. ``lagging_commit`` caught the mutant in the last
round only because the second commit reached tile 0 before it had closed
C - 1, which the new hold rules out. ``orbit_steps`` goes round the orbit in
steps of two within the interface, so it now writes a commit while A - 14
(or A - 15) of the next orbit is the newest crossing, which applies from A
(or A - 1), and A carries pairs at the end of the run.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it is not observable
   * - 93, 95, 99
     - The tile's close and sorter have not changed since "Mutant survivors
       after the second round of mends", and its reasons for ``hold_q``, a sorter bank's
       gate and ``out_enable_q`` still hold. The new top only drops a blind
       tile's results in the merger and does not change when a tile sends.
   * - 97, tile 0's bank 0 set target written at every clock of its gate
     - The line has not changed, and the reason in "Mutant survivors after
       the third round of mends" holds. The target changes only at an
       advance or a start, and both write it, so at every other opening of
       the gate the register already holds its target. The bank copy is
       loaded as before.
   * - 102, bit 19 of ``MISSING_LAST_NORTH``
     - It needs 524,288 crossings closed without a north marker, about an
       hour of simulation.

Runs
~~~~

Each of the seven survivors was run on all twelve sign-off runs with seed 1
on the mutated design, built at ``-O0`` from this branch's bench. Survivor
92 fails only ``reset_axi`` with ``blind_commit`` and survivor 107 only
``offsets`` with ``orbit_steps``. Survivors 93, 95, 97, 99 and 102 pass all
twelve. Mutants 8, 23 and 104, which the draw caught in ``reset_axi``, and
24, caught in ``offsets``, still fail there. That gives 15 of 20 control
mutants caught, against a bar of 14, if the other caught ones stay caught.
The mutant check itself was not run.

The twelve runs pass on the unmutated design (``+signoff_mutant=150``), and
again from the RTL, built by ``tests/run_bench.sh`` with the default
optimization. The times below were taken on a shared machine, at ``-O0``
with two runs at a time, so they vary by about 10% from run to run. The
"before" column is the mutated design built from the bench of commit
c5cfd52, run one at a time.

=====================================  ===============  ==============  ==================
Run (seed 1)                           Before, -O0 (s)  After, -O0 (s)  After, default (s)
=====================================  ===============  ==============  ==================
``workload``                           6.5              6.3             1.2
``quarter``                            2.9              3.1             0.6
``idle``                               2.1              2.5             0.6
``offsets`` + ``orbit_steps``          54.4             53.1            10.6
``boundary`` + ``jump_follower_long``  13.2             14.2            2.8
``config`` + ``commit_tile_behind``    28.5             31.8            7.1
``errors`` + ``marker_slot``           5.6              5.8             1.4
``readout`` + ``orbit_end``            28.3             31.0            7.6
``reset_core`` + ``lagging_commit``    9.6              10.4            2.2
``reset_axi`` (+ ``blind_commit``)     6.5              15.8            3.0
``all_skip``                           32.0             37.6            8.5
``lost_runs`` + ``queue_held``         7.0              7.2             1.5
Total                                  196.6            218.8           47.1
=====================================  ===============  ==============  ==================

``blind_commit`` adds about 3,000 cycles behind ``reset_axi`` (1.6 s alone
with the default optimization, where ``reset_axi`` alone takes 1.4 s). The
commit in ``orbit_steps`` adds no measurable time. The twelve runs took
47.1 s here with the default optimization, which is above the bench's
limit of 40 s, but the machine was shared with other simulations, and most
of the time is in runs that this round did not change.
