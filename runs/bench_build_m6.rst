Bench build time and the CI limit
=================================

CI on commit 7452d62 ran past its limit of 10,800 s. Every build of the
bench took over an hour: the sign-off's bench, coverage and mutant checks
each build it once, and CI runs four of those side by side with the layout
flow.

Cause
-----

The start process of ``tb/djt_tb.sv`` called every test from one case
statement. The simulator's compiler inlines tasks into their caller, so the
start process became one C++ function of 320,659 lines, which compiled for
about 67 minutes at ``-O1`` while every other file of the model took under
three. From the tile's whole run on the 526af4c layout::

    Vbench_djt_tb__1.cpp  22,620,600 bytes   compiled 06:43 to 07:50

Fix
---

Each test now runs in a process of its own, which waits for its turn, and
the start process only names the test (commit 463c1a2). The largest
function has 40,980 lines. An unknown name in ``+test`` or ``+then`` is still
a mismatch, and both were run to see them fail.

===========================================  ==============  =============
Build of the sign-off bench (-O1, 4 jobs)    Before          After
===========================================  ==============  =============
Verilation                                   465 s           74 s
C++ compile                                  about 69 min    280 s
Largest C++ function                         320,659 lines   40,980 lines
Tile bench check (``--only design,bench``)   about 100 min   376 s
===========================================  ==============  =============

The bench's results did not change: ``tests/run_bench.sh`` at ``-O0`` with
seed 1 passes 47 of 48 runs with the same figures, and ``blind_edge`` stops
on the same assertion in the same cycle.

CI after the fix
----------------

``.ci/run`` on a fresh clone of commit 463c1a2, with an empty home folder,
took 2,214 s. Ten of its twelve steps passed, among them the flow at both
levels (tile GDS a3f30859..., equal to the 526af4c layout), equivalence at
both levels and the early sign-off of both placed levels. The two mutant
steps failed, because the mends of the last round changed the draw and
nothing had judged it on the new RTL:

===========  ==============  ================  ======
Level        Draw            Caught            Bar
===========  ==============  ================  ======
djt_tile     all             25 of 30          26
djt_top      control         13 of 20          14
===========  ==============  ================  ======

The checks of ``mutants_m6.rst`` catch enough survivors to meet both bars.
``.ci/run`` on a fresh clone of commit a3842a4, again with an empty home
folder and with sign-off runs sharing the machine, passed all 12 steps in
2,517 s:

===========================  ==========  ===================================
Step                         Wall (s)    Result
===========================  ==========  ===================================
function_tile                1,582       lock, design, bench 15 of 15,
                                         coverage
mutants_tile                 1,569       26 of 30, control 20 of 20
function_top                 1,370       lock, design, bench 16 of 16,
                                         coverage
mutants_top                  1,586       27 of 30, control 15 of 20
flow_tile                    678         routed, floorplan check passes
flow_top                     1,245       routed, floorplan check passes
equivalence (tile, top)      39, 33      equivalent
early_tile, early_top        779, 594    pass
refusal tests                46, 0       a flipped gate and a bad floorplan
                                         are refused
===========================  ==========  ===================================
