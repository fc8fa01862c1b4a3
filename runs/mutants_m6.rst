Mutant survivors after the third round of mends
===============================================

The mends of the third round (``defects_m6.rst``) changed the RTL, and with
it the sign-off's draw of mutants. The first runs of the mutant check on the
new RTL, in CI's steps on commit 463c1a2, missed two bars: the tile's draw
caught 25 of 30 (bar 26) and the top's control draw 13 of 20 (bar 14). We
made each survivor with the sign-off's own mutated design, switched by
``+signoff_mutant``, and either wrote a check that catches it or worked out
why no port of ``djt_top`` can show it. The RTL was not changed.

Both new checks run after a core reset behind one of the twelve sign-off
runs, so the sign-off bench still has twelve runs: ``readout`` goes on with
``orbit_end`` and ``reset_core`` with ``lagging_commit``.

Survivors caught by new checks
------------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Check
     - First failing line on the mutant
   * - tile 3 (all)
     - lane 0's track FIFO keeps its ``later_q`` flag set
     - ``orbit_end``
     - ``record of crossing 3539: header 32 cycles after the crossing's last
       word or marker, the limit is 28``
   * - tile 109 (control)
     - a skipped crossing's read clears its marker slot
     - ``orbit_end``
     - ``AXI read of 088: got 0000000d response 00, expected 0000000c``
   * - top 107 (control)
     - tile 0's set target of bank 1 not updated at a start
     - ``lagging_commit``
     - ``record of crossing 1661: delayed-jet count got 16 expected 24``
   * - top 94 (control)
     - tile 5 reads the cone marker flag of the crossing four away
     - ``lagging_commit``
     - ``record of crossing 1661: delayed-jet count got 46 expected 24``
   * - top 6 (all)
     - tile 1's merger queue writes its count into every entry at an
       allocation
     - ``lagging_commit``
     - ``record of crossing 1637: delayed-jet count got 1 expected 0``

``orbit_end`` has one or two pairs on lane 0 of every tile, followed by 6 to
16 track words without a cone, in a crossing right behind a full one whose
cones come 16 cycles after their track words. Every track word is in the
FIFO before the tile takes up the crossing, and the mutant drops them two a
cycle in place of skipping them at once. The check then has the track stream
jump 13 crossings from 3,555 over the end of the orbit to crossing 4 with a
lone marker. Because 3,564 is 12 short of a multiple of 16, crossing 4 shares
its marker slot with 3,556, the first crossing skipped. Tile 0's last cones
of 3,555 come as stale words after the jump and hold its close, so 3,556 is
read after crossing 4's marker has set the slot, and the mutant clears it.

``lagging_commit`` has every stream jump 13 crossings two or three times in a
row, so the tiles fall behind the streams while they step through the
skipped crossings at the merger's rate. A commit is written in C - 14 with a
second one at once, which is held and reaches tile 0 while C - 2 is its
current crossing. The pairs of C - 1 must keep the threshold sets from
before the first commit. The check ends with four crossings that tile 5 sees
by its south marker alone, starting at a crossing whose ID is a multiple of
16, and four with no markers and a pair each on lane 0 of tiles 1 and 5.

Survivors that no port shows
----------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it is not observable
   * - tile 5, bit 9 of the close's newest step stuck at 0
     - The bit can differ only when the newest crossing steps 514 or more
       at once. The interface allows 13, and the step is a distance modulo
       3,564, so the bit is 0 across the orbit's end as well.
   * - tile 7, sort network level 1, bit 4 of the key compare stuck at 1
     - The upper input of this compare always holds the higher cell index,
       so the mutant swaps only cells of equal time. The network still
       sorts by time and the median time is unchanged.
   * - tile 10, ``pending_valid_q`` kept set at the hand-over
     - The reason in ``mutants_m5.rst`` holds: after a hand-over the pending
       image equals the one in force.
   * - tile 11, inverted clock into track FIFO entry 2's clock gate
     - The entry is written half a cycle early with the same word, and it
       is never read in the cycle in which it is written, on the skip path
       too.
   * - top 97, tile 0's bank 0 set target loaded at every clock of its gate
     - The target changes only at an advance or a start, and both load the
       register, so at every other opening of the gate it already holds
       its target.
   * - top 93, 95, 99, 12, 13, 21
     - The reasons in ``mutants_m5.rst`` hold for these mutants of the same
       lines (``hold_q``, a sorter bank's gate, ``out_enable_q``, a lane
       copy of ``qual_before_q``, the divider's zero test and an output
       SRAM's enable).
   * - top 102, bit 19 of ``MISSING_LAST_NORTH``
     - It needs 524,288 crossings closed without a north marker, about an
       hour of simulation.

Each survivor was run on all twelve sign-off runs; only the run named above
fails on each caught one, and none fails on the others. Both checks pass on
the unmutated design.

Defect found on the way
-----------------------

``lagging_commit_behind`` brings the held second commit six cycles sooner,
with C starting 50 cycles after C - 1. Tile 0 is then still stepping towards
C - 2, and the second commit puts the first in force before tile 0 loads the
sets of C - 1::

    MISMATCH cycle 679: record of crossing 1661: delayed-jet count got 19 expected 24

Every jump stays within the interface's bound of 12 skipped crossings. The
hold on the second commit looks only at the streams, not at how far each tile
has closed, which is the cause that the run ``jump_commit_behind`` showed
with a jump of 28. It is a listed miss in ``signoff/pending``
(``bench_lagging_commit_behind``), and the RTL is unchanged.

``orbit_end`` also shows that the reasoning of ``defects_m6.rst``, that no
later marker reaches the slot of a skipped crossing before its read, misses
the end of the orbit. The design is right there only because the read of a
skipped crossing does not clear its slot.
