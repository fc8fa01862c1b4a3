Mend: the settings of a held commit
===================================

A write to ``COMMIT`` taken while another commit is pending is held, and
gets its response once the first commit has applied. An AXI reset can drop
that response, and the slave then takes requests again while the held
commit still waits. The sequencer loaded its snapshot of the settings when
it released the held commit, so settings written after the reset went out
with it, and crossings from its C on were judged on values that no
``COMMIT`` took. It held for every settings register, ``QUALIFIER``,
``LATE_TIME``, ``SETk`` and ``MULTk`` (whose snapshot goes to the merger).

A case, in core cycles, with a crossing every 34 cycles or a little more
and ``QUALIFIER`` at 0x01FE0000 in force:

* 800: a ``COMMIT`` is taken and answered. ``STATUS`` shows C = 1585, pending.
* 818: ``QUALIFIER`` = 0x01FE0001 (``cell_threshold`` 1) is written.
* 828: a second ``COMMIT`` is taken and held.
* 835 to 843: ``axi_aresetn`` is low, and the held commit's response is
  dropped.
* 852: ``QUALIFIER`` = 0x01FE03FF (``cell_threshold`` 1023) is written and
  answered.
* The held commit is released with C = 1599, and crossing 1599 carried the
  record for ``cell_threshold`` 1023 where the one for 1 is due.

Without the reset the held commit's missing response keeps the slave from
taking another write, so the two moments see the same settings, and no run
of the bench had shown it.

The mend
--------

A held commit now takes a copy of the settings at its write, into registers
of its own behind their own clock gate, one cycle after the write as the
snapshot of a commit taken at once does. At the release the snapshot loads
from that copy. A further ``COMMIT`` taken while one is held (possible only
after an AXI reset) loads the copy again and so joins the held commit: both
apply from the one C taken at the release, with the settings written before
the later write. A ``COMMIT`` taken in the very cycle of the release joins
it in the same way, with the snapshot loaded from the register file. The
plan's Settings section, the interface's Settings and Resets sections and
the sequencer's header say so.

The copy holds the meaningful bits of words 0 to 5 and the four 10-bit
multiplicity settings, 202 flops, and two control flops go with it. Synthesis gives 61,884 cells for the top's
own logic (61,211 before) and 19,204 flops (19,000 before), against 90,000
cells allowed and 60,000 planned.

Bench
-----

The new run ``held_commit_settings`` has seven rounds, each with a commit,
settings writes, a second ``COMMIT`` held behind the first, an AXI reset that
drops its response, and new settings written while it waits. Round 0 is the
case above. The others draw every settings register on both sides of the
reset and every moment. In rounds 2 and 3 a third ``COMMIT`` follows the
reset and joins the held one. In rounds 4 to 6 ``LATE_TIME`` and one
``MULTk`` alone change the records: the late time lies below the qualifier
window on one side and above it on the other, and the multiplicity is 0 on
one side and over 544 on the other. Every record, readout, counter and
``STATUS`` read is judged by the model, which applies a held commit with the
settings written before it and a joined one with those written before the
later write.

The model had kept only the last of two commits that both waited. It now
joins a commit taken while another is held, as the interface says, and reads
the streams' crossing starts from flat lists, because Verilator 5.046 pushes
into the wrong queue of an array of queues under a variable index, so that
the histories the older checks read lose entries.

===========================================  ==============================================================
RTL (``held_commit_settings``, -O0)          Result, seeds 1 to 5
===========================================  ==============================================================
41ec6fd (before the mend)                    fails at every seed; seed 1: ``record of crossing 1599:
                                             delayed-jet count got 0 expected 206``
mend                                         passes at every seed, 318 records and 14 readouts, 17 to 19 s
copy loaded only at the first held write     fails at every seed; seed 1: crossing 1675, delayed-jet count
                                             got 51 expected 21
``MULTk`` taken from the registers at the    fails at every seed; seed 1: crossing 1751, fire bits got 0000
release                                      expected 0001
``LATE_TIME`` taken from the registers at    fails at every seed; seed 1: crossing 1751, delayed-jet count
the release                                  got 200 expected 0
===========================================  ==============================================================

The three broken mends were scratch copies of the sequencer, not
committed. Before rounds 4 to 6 were added, the last two survived at seeds 3
and 5. The run is not one of the sign-off bench's twelve, which are
unchanged.

Layout
------

The top was laid out again from the files of commit a6ec943. The tile's
layout, rebuilt from the same tile RTL, is the same GDS as before.
Synthesis of commit 459f398, whose RTL differs only in a comment, gives the
same top netlist (sha256 611e5372...).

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
     - +15.8
     - +3.5
     - 87 tracks
     - 0
     - 2b5c3fe9...

The top's global route ends with 86 gcell edges over by 87 tracks after
timing repair (190 before it, 75 on M2 and 115 on M4). Of the 84 crowded
gcells, 77 lie in the centre channel at x 258.8 to 278.7 um, y 191.0 to
203.5 um, where the sequencer (median x 283 um) and the register file are
placed, so the copy's 202 flops and their multiplexers add to the crowding
there. Detailed routing leaves no violation, and the row in
``signoff/pending`` gives the figures. The flow's own hold figure at SS is
+1.2 ps.

Sign-off
--------

The tile's whole run (``signoff run signoff/djt_tile.toml -j 8 --record``,
09:41 to 10:27 UTC, on the files of commit 459f398, whose RTL differs from
a6ec943's only in the sequencer's header comment) gave SIGNOFF PASS with the
same figures as the last two whole runs on the same layout. A whole run on
the files of 2d91d94 (07:32 to 08:53 UTC, -j 4) had given the same::

    SIGNOFF PASS djt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top ran in groups on its new layout, each with its own ``--out``:

=============  ==========================================================  ==========================
Group          Checks                                                      Verdict
=============  ==========================================================  ==========================
top_lt33       size (61,822 cells), structure, equiv, rtl, crossings,      9 passed
               electrical, parasitics, slack (42 of 42), corners
top_lay33      placement, grid, lvs, macros                                4 passed
top_drc33      drc (448 windows, 4 jobs, 5,566 s)                          1 passed
top_route33    routing (6 of 6), power (4 of 4), ir (0.69%)                3 passed
top_levels33   levels, after the tile's whole run                          1 passed
top_func33a    design, bench (16 of 16), coverage (99.6%, 98.2%),          4 passed
               mutants (27 of 30, control 15 of 20), bench of 934c289
top_gate33     gatesim (24 of 24), bench of 934c289                        1 passed
top_func33b    design, bench, coverage, mutants (the same figures),            4 passed
               bench of e4a2a04
top_gate33b    gatesim (24 of 24), bench of e4a2a04                        1 passed
top_rtl33c     design, size, structure, equiv, rtl, files of 459f398       5 passed
top_levels33b  levels, after the tile's whole run on 459f398               1 passed
=============  ==========================================================  ==========================

The top's sign-off slack is +16.9 ps for setup at SS and +1.8 ps for hold at
TT (+2.3 ps at SS, +4.0 ps at FF)::

    setup_slack_func_SS_ns 0.016918, hold_slack_func_TT_ns 0.00178, hold_slack_func_FF_ns 0.004026

``make check-timing`` gives +15.2 ps setup at SS and +6.3 ps hold at FF
(+3.2 ps at SS) flat across the hierarchy, 43.0 ps of skew and 597.2 ps of
insertion delay at SS, and no constraint finding in either mode. ``make
check-mix`` gives 94.9% of flops behind clock gates and 8.6% SLVT cells,
and ``make check-power`` 400.3 mW at full load, 8.8% of it at idle and 34.5%
at quarter load, at TT.

The constraint audits were tried again in a group run of sdc, constrained
and exceptions alone, from 08:35, with a run of clocks alone beside it, which
runs the same audits first. The functional mode's audit at SS began at 09:21
and had taken all 5,322 port bits of its first pass by 10:32, about 70
minutes, and then went on. Both runs were stopped at the landing with
neither mode's audit done, so the tool row stays.

CI's steps (``.ci/run``) on a fresh clone of e4a2a04 with an empty HOME
passed 12 of 12 in 1,553 s, with sign-off group runs sharing the machine:
mutants tile 26 of 30 and 20 of 20, top 27 of 30 and 15 of 20, and the
tile's GDS a3f30859... ``tests/run_bench.sh`` with ``BENCH_OPT=-O0`` and seed 1 passes all 54 runs on
e4a2a04; the worst header comes 28 cycles after its crossing's last word.

Left open
---------

* With the model's per-stream start histories repaired in a scratch copy (not
  committed), ``config`` fails on two commits taken two and three cycles
  into a crossing, which apply one crossing later than the model's rule
  gives (``commit taken at cycle 321 applies from 2044, the newest crossing
  started three cycles before plus 14 is 2043``). With the histories as
  committed the model knows only a range for every commit after the first,
  so this is not judged by any committed run. Whether the RTL or the model's
  count of the three cycles is wrong has not been settled.
* The top registers' unit bench (``tests/unit/djt_top_regs_tb.sv``), which
  neither CI nor sign-off runs, fails two reads of ``NEWEST`` (for example
  ``read of 0x00c gave 0x0000000b 00, expected 0x00000000 00`` at cycle 735)
  in the simulator, on 41ec6fd and on the mend alike.
* A third ``COMMIT`` taken after the held one has been released, while it is
  still pending, waits behind it with its own settings in the model. No run
  reaches that case.
