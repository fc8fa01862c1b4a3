Control mutants of the top on the mended RTL
============================================

The top's function check on commit 02c6474 caught 13 of the 20 control
mutants it drew, one short of the 14 needed. We went through the seven
survivors and the four survivors of the draw over all modules. One of them
can change a port, and the ``all_skip`` run now catches it. The RTL was not
changed.

What ran
--------

The seven control survivors were made by hand in a copy of the RTL outside
the repository, for the named tile instance and bank only. Survivors 92 and
108 were run in the event simulator against the twelve sign-off runs and six
longer runs of ``tests/run_bench.sh`` (``commit_settling``, ``commit_jump``,
``edge_skip``, ``crossing_jump``, ``orphan_tail`` and ``idle_long``). Before
the change below they failed only where the unmutated RTL fails as well, in
``offsets`` (see the last section) and in the listed miss ``commit_jump``. The final ``all_skip`` was
then run on each of the eleven survivors in the mutated netlist that the
mutant check wrote (``+signoff_mutant=N``). Then the twelve sign-off runs
were built with Verilator from the bench of this branch and run on the
unmutated RTL with seed 1. The top's function checks on the merged bench
(commit d217b0b, with the merger queue's entries as registers of their own)
then caught 14 of 20 control mutants and 26 of 30 over all modules, the same
draw with survivor 108 caught.

The survivor that is now caught
-------------------------------

Survivor 108 disables the write of bank 1's set target in tile 0 at a
step, so the target keeps the odd crossing A (F or F + 1) that the start
gave it. The bank is then loaded again at every advance but one: the
advance that makes A its crossing again, one orbit later. If a commit
applies from A, bank 1 keeps the old threshold sets for the whole of A.
No run went round the orbit, because at 34 cycles a crossing that takes
121,176 cycles.

``all_skip`` now ends with the orbit. After its jumps, every stream
repeatedly skips 99 crossings and frames the 100th, with a pause of five
cycles a record after each framed crossing, until it reaches A - 4 (3,401
crossings after the jumps in this run). A commit written 10 cycles into
A - 2 applies from A with ``other_settings``. A - 2 is a full crossing, so the apply reaches
every tile while A - 2 is still open. On the mutant, tile 0 matches A with
set 2 still enabled::

    MISMATCH cycle 22024: record of crossing 2703: delayed-jet count got 448 expected 436
    MISMATCH cycle 22024: record of crossing 2703: fire bits got 1111 expected 1011 (set counts 266 353 0 203)
    MISMATCH cycle 22024: record of crossing 2703: slot 2 got {E 4190, time 10, index 64, mask 1011} expected {E 4190, time 10, index 64, mask 0011}

The hand-made mutant and the check's own mutant 108 fail with these same
lines, and the unmutated RTL passes.

Three limits of the bench shaped the leaps. The model prunes crossings more
than 1,018 behind the newest closed one, so a leap of 1,500 crossings pruned
a crossing while its tile was still closing it, and the model reported a
stimulus fault. With leaps of 1,000 the run passed but took 14.8 s, over
half of it in the model's close bookkeeping, whose cost grows with the
square of the leap, so the leaps are now 100 crossings. The readouts of
``all_skip`` also have to finish before the first leap, which a pause of
1,000 cycles makes sure of.

Bench time
----------

All twelve sign-off runs pass on the unmutated RTL with seed 1. Only
``all_skip`` changed. The times before are those of the top's function
check on 02c6474, the times after come from ``tests/run_bench.sh`` on this
branch while another build shared the machine. ``readout`` took 9.7 s in
that pass and 5.7 s when run again, and the table gives the second.

============  ================  ===============  ==============  =============
Run           Simulated (us)                     Wall (s)
              before            after            before          after
============  ================  ===============  ==============  =============
workload      1                 1                1.06            1.72
quarter       1                 1                0.57            0.75
idle          1                 1                0.43            0.51
offsets       1                 1                0.87            0.86
boundary      3                 3                1.33            2.03
config        3                 3                2.26            2.84
errors        2                 2                0.86            1.23
readout       14                14               5.83            5.73
reset_core    2                 2                0.94            1.09
reset_axi     2                 2                1.00            1.13
all_skip      3                 16               1.45            8.15
lost_runs     1                 1                0.93            1.19
Sum           34                47               17.48           27.23
============  ================  ===============  ==============  =============

The twelve runs stay under the 40 s limit, and ``all_skip``, the longest,
stays well under the 15 s of CPU that the mutant check gives each run.

Survivors that no port shows
----------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it is not observable
   * - 92, tile 4, qualifier bank 1 loaded at every step of the cone
       stream's closed crossing
     - A load with an unchanged target picks the image that the bank already
       holds, unless the image in force changed after the bank was loaded for
       a crossing before C. That needs a second apply while the tile still
       takes cones of C - 1. The sequencer holds a second commit until every
       stream has shown C and its track words have reached the tiles, and no
       stream sends a word of C - 1 after one of C.
   * - 94, tile 4 close, ``hold_q`` loaded with ``beat1`` at every clock of
       its gate
     - ``hold_q`` is read only in the cycle after a send, and every send loads
       it through its own select, the same way in both designs.
   * - 96, tile 3 sorter, bank 1 gate always open
     - Every cycle that changes a bank is announced by ``touch_soon`` or
       ``clear_soon`` a cycle ahead, and an idle bank's next state equals its
       own. Power only.
   * - 98, tile 0, bank 0's set target written at every clock of its gate
     - The target changes only with an advance, and ``set_step_q`` follows
       every advance, so the register already holds the written value.
   * - 101, tile 4 close, ``out_enable_q`` stuck at 1
     - Each select of ``res_data_q`` (first beat sent, counted, waiting or
       read result) implies ``send`` or ``pending`` in the cycle before.
   * - 104, bit 19 of ``MISSING_LAST_NORTH`` (counter 0)
     - It takes 524,288 crossings closed without a north marker. Skipped
       crossings are the cheapest, but each still gives a five-cycle record,
       so at least 2,621,440 cycles (1.93 ms) would be needed, far beyond
       the 40 s budget of the twelve runs.
   * - 12, divider ``divisor == 0``
     - Only a cone with S = 0 gets a fraction of 31, and such a cone matches
       no set.
   * - 18, SRAM enable of the fifth output memory stuck at 1
     - The macro then reads while idle. The read buffer loads only in the
       cycle after an issued read, which gives the same data.
   * - 26, merger ``window_low_q`` bit 0 stuck at 1
     - The low end of the window, F - 1781, moves up by one when it is even,
       so only a result of that crossing could be kept wrongly. Every tile
       starts at F, whose result makes the merger keep every later one, and
       F - 1781 comes round only 1,783 crossings after F.
   * - 29, tile 7 queue ``write_second`` without ``~in_first``
     - A kept first beat is always followed by its second beat in the next
       cycle, so no first beat meets a pending second write.

Not run and not settled
-----------------------

Two things were seen on the way and left alone. In the event simulator,
which keeps unknown values, ``offsets`` fails on the unmutated RTL with
unknown bits in the delayed-jet count and fire bits of crossing 22 (cycle
1337), while Verilator, which has two states, passes it. And while a leap
of 1,000 crossings was being closed, a readout of crossing 2706 returned
its candidates where the model expected an empty response with status 0.
Whether the model or the RTL is wrong there was not worked out. The run
now keeps its readouts clear of the leaps.
