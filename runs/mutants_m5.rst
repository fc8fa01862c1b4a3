Mutant survivors after the second round of mends
================================================

The whole sign-off runs on the layouts made from commit 5c9659d met both
mutant bars at both levels, the top's with nothing to spare, and left seven
survivors at the tile and ten at the top. We made each survivor by hand and
either wrote a bench run that catches it or worked out why no port of
``djt_top`` can show it. The RTL was not changed. On the way, three inputs
were found on which the present RTL breaks the interface specification.
They are now runs of the project's bench and listed misses in
``signoff/pending``.

What ran
--------

Each mutant was made in a copy of the RTL outside the repository, behind a
run-time switch that is active only in the instance that the check names
(for the tile-level draw that is tile 0). The bench was built from that copy
with ``BENCH_OPT=-O0`` and run with seed 1 against the runs named below. The
unmutated RTL was run the same way on the merged bench of commit d9c9ee4.
The new runs were not tried against the sign-off check's own mutated
netlists, and the sign-off's mutant check was not run again: the sign-off
bench is still the twelve runs of ``design.json``, so the new runs are not
yet part of it. The top's sign-off bench check on the merged bench
(``signoff run signoff/djt_top.toml --only bench``, its own output folder)
passes 16 of 16 items, and its ``design`` check passes 14 of 14.

Survivors caught by new runs
----------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Run
     - First failing line on the mutant
   * - tile 4 (all)
     - bit 9 of the close's skip span stuck at 0
     - ``split_leap``
     - ``split_leap: MISSING_LAST_NORTH got 99 expected 100 after the record of crossing 1905``
   * - tile 90 (control)
     - the close's skip range never dropped
     - ``orbit_steps``
     - ``AXI read of 080: got 00000a73 response 00, expected 00000a6d``
   * - tile 102 (control)
     - the cone marker's sense inverted in the close's empty test
     - ``marker_slot``
     - ``AXI read of 080: got 00000000 response 00, expected 00000002``
   * - tile 106 (control)
     - ``!follow_at_once`` stuck at 1 in the close's ``go``
     - ``jump_follower_long`` (already in the bench)
     - ``record of crossing 1522: header 29 cycles after the crossing's last word or marker, the limit is 28``
   * - top 6 (all)
     - a level constant in ``last_empty`` of tile 4's merger queue
     - ``queue_runs``
     - ``record of crossing 1332: delayed-jet count got 32 expected 9``
   * - top 92 (control)
     - tile 5 does not put the pending settings in force when a second
       apply meets them
     - ``commit_tile_behind``
     - ``record of crossing 1510: delayed-jet count got 204 expected 195``
   * - top 96 (control)
     - tile 0's bank 0 set copy reloaded at every clock of its gate
     - ``jump_commit``
     - ``record of crossing 1436: delayed-jet count got 22 expected 24``

A few notes on how the runs reach them:

* Survivor 4 only matters in a leap of more than 513 crossings. With a leap
  of 600 the top 512 crossings fall outside the skip range, and crossing
  X + 88 takes the north marker of X + 600, which shares its marker slot.
  The totals come out equal in the end, so ``split_leap`` reads the
  missing-marker counters in a pause where no record can leave. The north
  edge leaps 600 crossings and the south edge and the track stream 100, and
  the south tiles wait 640 cycles for the next crossing.
* Survivor 90 needs one orbit (3,564 crossings) with no jump after a jump.
  ``orbit_steps`` jumps 8 crossings and then steps round the orbit two
  crossings at a time on lone markers, and ends with traffic in the
  crossings that the jump passed over. Both missing-marker counters read 6
  too high on the mutant, while every record matches.
* Survivor 102 takes a crossing that has its cone markers and no track
  marker as empty. An empty result does not clear its marker slot, so the
  crossing four later looks marked and, when it loses its north marker, is
  not counted.
* Survivor 96 needed a second commit that reaches tile 0 just after it has
  taken T, the crossing after a jump of 28, as its next crossing. T + 2
  starting 50 to 58 cycles after T catches it. Sooner than that the present
  RTL fails as well (see below), so the run uses 54.

Survivors that no port shows
----------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it is not observable
   * - tile 6, sort network level 1, bit 4 of the key compare stuck at 1
     - The mutated compare swaps a pair only when both cells have the same
       time, and the upper input's cell index is the higher one. Swapping
       cells of equal time leaves the sorted times unchanged, and the
       running sums at the boundary of a group of equal times are the same,
       so the median gets the same time. The sums and the fraction use the
       unsorted cells.
   * - tile 9, ``pending_valid_q`` kept set at the hand-over
     - After a hand-over the pending image equals the image in force, so a
       repeated hand-over and the set banks' choice between the two images
       give the same values. The only stale value, ``current_reached_q`` in
       the cycle after the next apply, is masked by ``apply_q``.
   * - tile 10, inverted clock into track FIFO entry 2's clock gate
     - The entry is written at the falling edge of the cycle in which its
       gate opens, with the same word, since the word comes from a register,
       and that entry is never read as the third or fourth word in that
       cycle. A timing path, not a function.
   * - top 12, lane index of ``qual_before_q`` in tile 1
     - Both lanes' copies reset to the same value and are loaded on the same
       gated clock with the same data, so lane 1 reading lane 0's copy sees
       the same value in every cycle.
   * - top 13, divider ``divisor == 0``
     - Only a cone with S = 0 gets a fraction of 31, and such a cone matches
       no set.
   * - top 21, enable of the fifth output SRAM stuck at 1
     - The macro then reads while idle. The read buffer loads only in the
       cycle after an issued read, which gives the same data.
   * - top 93, tile 4's ``hold_q`` loaded at every clock of its gate
     - ``hold_q`` is read only in the cycle after a send, and every send
       loads it through its own select. Two sends never come back to back.
   * - top 94, tile 3's sorter bank 1 gate stuck open
     - Every cycle that changes a bank is announced a cycle ahead by
       ``touch_soon`` or ``clear_soon``, and an idle bank's next state is its
       own. Power only.
   * - top 98, tile 4's ``out_enable_q`` with ``pending`` stuck at 1
     - Every select that loads ``res_data_q`` implies ``send`` or ``pending``
       in the cycle before, and in every other cycle the register holds its
       value in both designs.
   * - top 101, bit 19 of ``MISSING_LAST_NORTH``
     - It takes 524,288 crossings closed without a north marker, at least
       2.6 million cycles at one record every five cycles, about an hour of
       simulation.

Each of these was also run against the runs nearest to it (``workload``,
``boundary``, ``offsets``, ``config``, ``settings_past_c``,
``commit_settling``, ``all_skip``, ``jump_records``, ``readout``, ``errors``
and the new runs), and none failed.

Defects found on the way
------------------------

Three variants of the new runs fail on the present RTL. They stay in the
bench as listed misses in ``signoff/pending``, and the RTL was not changed
for them.

``queue_runs_aligned`` jumps 24 and 20 crossings in place of 23 and 21, so
the crossing before each jump and the crossing after it share their marker
slot (the crossing ID modulo 4). Every record is right, but
``MISSING_LAST_SOUTH`` reads two too many::

    MISMATCH cycle 1150: AXI read of 084: got 0000002c response 00, expected 0000002a response 00

The counts suggest that the close of the crossing before the jump, which
lost its north marker, reads the flags of the crossing after it. The RTL
keeps the skipped crossings away from the slot, but not the crossing
before the jump.

``jump_commit_behind`` starts T + 2 44 cycles after T in place of 54. The
second commit, held until every stream has started C = T + 2, then reaches
tile 0 while it still steps through the crossings skipped ahead of T, and
puts the first commit in force. The set bank loaded afterwards for T, a
crossing before C, takes the new threshold sets::

    MISMATCH cycle 577: record of crossing 1436: delayed-jet count got 21 expected 24
    MISMATCH cycle 577: record of crossing 1436: slot 0 got {E 4126, time 40, index 9, mask 0011} expected {E 4126, time 40, index 9, mask 1111}

Offsets of 36 to 48 cycles fail this way. The hold on the second commit
looks only at the streams, not at how far each tile has closed.

``split_leap_long`` has the south tiles wait 1,000 cycles in the split leap
in place of 640. The north tiles meanwhile step through the leap, and
their run of empty results outgrows the merger queue's count::

    %Error: djt_output_queue.sv:190: Assertion failed in djt_tb.dut.u_output.u_merger.g_tile[0].u_queue: merger count of empty results overflow

A wait of 700 cycles passed and 800 failed. Each stream skips whole
crossings here, which the interface handles, and the streams that show any
one crossing stay within 16 cycles of each other, so we know of no rule that
excludes this input.

One more case was found by reading the RTL and not run. An empty crossing
takes its marker flags from its slot at its read, so if the marker of the
crossing four later arrives between the wait cycle and the read, that
crossing would be counted as marked.

Bench time
----------

The new runs on the unmutated RTL, seed 1, built with ``-O0`` while the
top's sign-off shared the machine:

==================  ==============  ========  ===========
Run                 Cycles          Wall (s)  Result
==================  ==============  ========  ===========
marker_slot         937             1.5       pass
split_leap          about 5,270     4.8       pass
split_leap_long     stops at 1,830  1.9       listed miss
orbit_steps         about 31,390    31.3      pass
commit_tile_behind  about 1,650     3.5       pass
queue_runs          1,190           1.5       pass
queue_runs_aligned  1,190           1.5       listed miss
jump_commit         about 1,430     2.2       pass
jump_commit_behind  about 1,430     2.1       listed miss
==================  ==============  ========  ===========

With the default optimization ``orbit_steps`` took 9.0 s, the longest of the
new runs. Moving the runs that catch survivors into the sign-off bench means
fitting their checks into its twelve runs within the 40 s limit, where the
twelve took 27.2 s before, and then running both levels' function checks
again.
