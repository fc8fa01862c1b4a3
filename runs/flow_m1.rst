First synthesis and placement of both levels
==============================================

This run took the first complete RTL through synthesis, floorplan, scan
insertion and placement at both levels, at 735 ps and the slow corner (SS,
0.63 V, 100 C), with 5% derates on cells and nets, 22 ps of setup
uncertainty and parasitics estimated from placement. Clocks are ideal: no
tree is built yet, so hold is not judged and the figures below are setup
figures. The top reads the tile as a macro through the abstract of the placed
tile, so its timing at the tile's ports is an estimate.

What ran::

    make synth-tile synth-top
    make tile        # floorplan, placement, views of the tile, floorplan check
    make top         # floorplan, placement, floorplan check
    make test-check-floorplan

Synthesis
---------

==========  ========  ======  ===============  =====
Level       Cells     Flops   Cell area (um2)  SLVT
==========  ========  ======  ===============  =====
djt_tile    45,174    13,280  7,236            5.7%
djt_top     56,330    17,445  8,791            1.4%
==========  ========  ======  ===============  =====

The tile is 19% over the planned 38,000 cells and has 33% more flops than
the planned 10,000. The top's own logic is 88% over the planned 30,000 and
close to the limit of 60,000.

Floorplan
---------

The tile is sized at 68% of the core from its synthesized area, with the
area that the scan flops add (0.073 um2 a flop, 968 um2 in all), 8,204 um2. Its outline
is solved so that the die, built from four tile columns, three 12 um
channels, the 10 um west strip and the 154.75 um east zone across, and two
tile rows, the 12 um centre channel and two 30 um strips up, is 1.4 times as
wide as it is high.

=================  ===============  ===============
Figure             Plan             This run
=================  ===============  ===============
Tile core area     9,200 um2        12,065 um2
Tile outline       69 x 132 um      82.134 x 153.090 um
Die                476 x 340 um     529.286 x 378.180 um (1.400:1)
=================  ===============  ===============

Placement
---------

=========  ========  ========  ==========  ============  ===========  =====
Level      WNS (ps)  TNS (ps)  Std cells   Cell area     Utilization  SLVT
=========  ========  ========  ==========  ============  ===========  =====
djt_tile   +19.3     0         46,765      8,394 um2     70.0%        9.7%
djt_top    +50.4     0         80,396      12,558 um2    (macros)     3.9%
=========  ========  ========  ==========  ============  ===========  =====

Both levels meet 735 ps at placement. The tile's worst paths run from the
last sort stage into the prefix sums of lane 0, the top's inside the merger
(``pair_keys_q`` to ``quarter_keys_q``). The floorplan check passes on both
levels: four tile chains of 3,320 flops, sixteen chains through the tile
pairs and five of the top's own (four of about 4,330 core flops and one of
the AXI flops).

The first top RTL missed at two endpoints, both in its structure, and both
were changed in the RTL:

``u_output.u_merger.go_q``, -262 ps, then -158 to -721 ps with other tile outlines
    From ``u_results.g_tile[4].far_data_q[1]`` (a crossing ID bit of tile 4's
    result in the south strip) through the merger's crossing window compares
    (``in_xid >= window_low_q``, ``< first_xid_q``), the queue's
    ``ready_next`` and the AND over all eight tiles into ``go_q``: about 22
    cells, 12-bit compares and a run across the east band in one cycle. The
    queues' ready flags are now registered where they are made.

``u_track_feeder.stream_shown``, -195 ps, then -101 ps
    From the port ``trk_valid[11]`` (370 ps budget) through the OR of all
    sixteen ``trk_valid`` bits, whose pins lie along the whole west edge, into
    one register: three gates and seven buffers over about 250 um. It now
    reads the registered valids of the input stage.

========================  ==========  ==========
Top, placed               First RTL   Changed RTL
========================  ==========  ==========
WNS                       -158.3 ps   +50.4 ps
TNS                       -259.5 ps   0
Failing endpoints         2           0
========================  ==========  ==========

Changes during the run
----------------------

* Synthesis first gave 24% to 37% SLVT cells on trial designs. A leakage
  price of 0.1 on the fast cells holds the real tile at 8.6%, and layout
  repair brings it to 9.8%.
* Synthesis timed the port budgets from the clock source with an estimated
  tree, which charged the tree's depth to every output and cost the top 60 ps
  at ``l1a_ready``. A clock latency of 1 ps in the synthesis script makes the
  budgets count from the registers, as the SDC's do after the tree.
* Zero budgets on the scan ports in the functional mode failed the early
  sign-off check (a budget must be above 0); the tile's scan ports now have
  the budgets of its other ports and the top's have 100 ps.
* The top's placement first used ``repair_timing -skip_last_gasp``. Without
  it, and with ``-close_reachable``, all other endpoints of the first RTL met
  and the two above improved by 104 and 94 ps.
* The annealing of ``improve_placement`` left three nets over the 320 ps
  slew limit (499 ps at worst). A second ``repair_design`` and legalization
  after it mend them.

Not checked
-----------

No clock tree, no hold at real clock arrivals, no routing, no IR drop. The
placement-stage repair already put 245 hold buffers into the top at ideal
clocks. The early sign-off check (``signoff run --early``) passed on both placed
DEFs, with trial configurations that carry the port entries proposed for the
project's own ones (lock, placement, exceptions, constrained and sdc).
