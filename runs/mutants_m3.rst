Mutant survivors of the main line
=================================

The mutant check passed on commit 7a4f6a1 with no margin at either level,
so we went through every survivor of the default draw. For each one we
either wrote a test that catches it or worked out why no port can show it.
The design was not changed.

What ran, at both levels and with the default seed, on 7a4f6a1 (the bench
from an export of that commit) and again on 9829492, each with its own
``--out`` folder::

    signoff run signoff/djt_tile.toml --only mutants --out build/signoff/mut_tile -j 2
    signoff run signoff/djt_top.toml --only mutants --out build/signoff/mut_top -j 2
    signoff run signoff/djt_tile.toml --only bench --out build/signoff/bench_tile -j 2
    signoff run signoff/djt_top.toml --only bench --out build/signoff/bench_top -j 2

The top's three survivors in the tile's configuration were also run by hand
from the check's own mutated bench (``+signoff_mutant=N``) against
``idle_long``, ``offsets_loss`` and ``config`` with seeds 2 and 3. None of
those runs caught them.

Results
-------

Commit 9829492 holds both new tests. The bench times are the simulated runs
alone (``rtl_simulation_s`` in the check's report), without the build.

===========================  ==================  ==================  =============
Level, draw                  7a4f6a1             9829492             Needed
===========================  ==================  ==================  =============
Tile, all                    26 of 30            27 of 30            26 of 30
Tile, control                20 of 20            20 of 20            14 of 20
Top, all                     26 of 30            26 of 30            26 of 30
Top, control                 15 of 20            16 of 20            14 of 20
Tile bench, ten runs         9.19 s              7.80 s              
Top bench, ten runs          8.70 s              8.16 s              
===========================  ==================  ==================  =============

The two new crossings and the commit add about 250 cycles to ``errors``,
and the ten runs together went from 30.67 to 30.84 us of simulated time
(0.6%) in the tile's check, and to 30.83 us in the top's. The wall times move more with the machine's load than with the
change: the same ten runs took 9.19 s and 8.70 s at the two levels before.

The four survivors of the top's main draw and the other survivors below are
not observable at the ports, so the top's main draw still has no margin. It
can only gain through a draw that lands elsewhere.

Survivors caught by new tests
-----------------------------

Tile 22 forces ``drop_cone`` in the join's second step after a dropped
track word, in lane 1. The second step only meets a cone that is already in
the FIFO when two track words without cones lie ahead of it after the cone
is announced, and no run had that. The ``errors`` run now has a crossing
with four such track words ahead of a pair on every lane::

    MISMATCH cycle 376: record of crossing 6: delayed-jet count got 8 expected 16

Top 103 keeps bank 1's set target from following the tile's advances, so
an apply that lands while the odd crossing after the current one is already
the bank's target misses it, and the bank keeps the old thresholds until
the next advance. That needs a commit after the tile has closed N and
before N + 1 starts, and pairs of N + 2 matched while N + 1 is still open.
The link rules leave only a cycle or two for that, because the words of
N + 2 on the stream that closes N + 1 come right after it. The ``errors``
run now ends with such a sequence, in which six cones of N + 1 without track
words keep lane 0 of tile 0 busy for three more cycles while lane 1 matches
the first pairs of N + 2::

    MISMATCH cycle 2089: record of crossing 41: slot 0 got {E 100, time 0, index 0, mask 0111}
                         expected {E 100, time 0, index 0, mask 0010}

Both new cases pass on the RTL and fail on their mutant.

Survivors that no port shows
----------------------------

=========================================  ==========================================================
Survivor                                   Why it is not observable
=========================================  ==========================================================
Tile 7, sort network, level 1, pair (0,2)  Time bit 0 of the lower input stuck at 1 swaps the pair only
                                           when both cells have the same time, because the upper input's
                                           cell index is always the higher one. Cells of equal time can
                                           trade places without moving any time in the output, so the
                                           median is the same.
Tile 12, track FIFO entry 2 on the         The entry is written at the falling edge of the cycle in which
inverted clock                             its gate opens, with the same word, since the word comes from a
                                           register. The entry being written is never the third or fourth
                                           word read in that cycle. This is a timing path, not a function.
Tile 25, cone FIFO entry enable without    A refused word is also written, always into the entry of the
``!full_soon``                             oldest word. That word is read from the window registers, and
                                           the store is read only two and three entries further on.
Top 12, divider ``divisor == 0``           Only a cone with S = 0 gets a fraction of 31, and such a cone
                                           matches no set.
Top 18, SRAM enable stuck at 1             The macros also read while idle. The read buffer loads only in
                                           the cycle after an issued read, which gives the same data.
Top 26, merger ``window_low_q`` bit 0      The window only sorts out results from before F, which no
                                           tile sends after a start. The changed low bit matters only for
                                           crossing F + 1783, which comes after the tile's first kept
                                           result.
Top 29, queue ``write_second`` without     A kept first beat is always followed by its second beat in the
``~in_first``                              next cycle, so no first beat meets ``second_due_q``.
Top 93, sorter bank gate stuck open        Every cycle that changes a bank is announced by ``touch_soon``
                                           or ``clear_soon``, and an idle bank's next state is its own.
                                           Power only.
Top 94, set target written when            ``set_target_q`` already equals ``target`` in every cycle
``changed`` is 0                           without a step, so the write changes nothing.
Top 99, bit 19 of ``MISSING_LAST_NORTH``   Reaching 2^19 takes 524,288 crossings without a north marker,
                                           about 18 million cycles, far beyond a bench run.
Top 106, set bank loaded from the shadow   The bank already holds the pending image then, and the shadow
on a pending hit without an apply          changes only with the next commit's words, which the top sends
                                           after every tile has taken the pending image into force.
=========================================  ==========================================================

Another draw
------------

The tile's check with ``--seed 2`` on 9829492 fails: 24 of 30 caught (85%
needed), with six survivors in the close, the tile configuration, the sort
network's stage register, the front's armed flags and lane 1's join. Its
control draw leaves six survivors, in the front, the close and the marker
pipeline. These were not analysed in this round, and the top was not run
with another seed.
