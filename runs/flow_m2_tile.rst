Tile from placement to GDS
==========================

This run took the placed tile of the first run through the clock tree,
global and detailed routing, fill and the final files (DEF, GDS, netlist,
SPEF, SDC), and wrote the top's views from the routed tile. Setup is timed at
SS with the SDC's 5% derates and 22 ps of uncertainty, hold at FF with 8 ps.
The tree and routing stages load SS, TT and FF together, so repair covers all
three. Routed figures come from the router's own extraction, not from
sign-off's.

What ran::

    make ci-flow        # tile: floorplan to 6_final, views, floorplan check; then the top
    make handoff-tile   # GDS and views of the tile under build/flow/handoff/djt_tile

Results
-------

==========  ========  ========  =========  =======  ==========  ===========  ========
Stage       WNS (ps)  TNS (ps)  Hold (ps)  Cells    Area (um2)  Utilization  Overflow
==========  ========  ========  =========  =======  ==========  ===========  ========
2_place     +19.3     0         (ideal)    48,836   8,390       70.0%
3_cts       +13.3     0         +5.7       55,731   9,004       75.1%
4_groute    +11.5     0         +5.1       56,692   9,062       75.6%        0
5_droute    +13.9     0         +7.9       57,631   9,116       76.0%        0
6_final     +13.9     0         +7.9       57,631   9,116       76.0%
==========  ========  ========  =========  =======  ==========  ===========  ========

The router ends with 0 DRC markers, ``check_wiring`` finds no fault and every
signal net has wires. SLVT is 8.3% of the cells.

==================================  ========  ========
Clock ``clk`` at the registers      SS        FF
==================================  ========  ========
Insertion delay from the port       255 ps    132 ps
Skew (spread of arrivals)           22.7 ps   14.2 ps
Slew at the clock pins, TT          25 ps
==================================  ========  ========

The tree has 817 LVT buffers and seven levels. The timing view gives the top
a clock tree path of 195 to 268 ps at SS, by input slew.

==============  =============
Stage           Wall time (s)
==============  =============
1_floorplan     2
2_place         14
3_cts           21
4_groute        13
5_droute        19
6_final         9
Views (3)       24
GDS             7
==============  =============

What was decided
----------------

Supply pins of the scan flops
    The first tree stage failed its own supply check: 26,557 supply pins on
    no net. The scan swap makes new instances after the grid's
    ``global_connect``, and so do the tree and every repair. The floorplan
    now connects them after the swap, and each later stage connects new cells
    before its checks.

Hold margin and the kit's delay cells
    With a 10 ps hold margin the tree stage put in 8,433 buffers for 6,314
    ends, which took the tile from 70% to 77.6%. Most ends are scan links
    between neighbouring flops (4,800 of them under 10 ps) and the cone and
    track inputs, whose registers sit behind the lane gates about 30 ps after
    the mean arrival that their budget of 0 counts from. The margin is now
    5 ps, which covers the 4 to 6 ps by which flat timing reads hold inside
    a block worse than the block alone. Repair behind the tree may now use
    the kit's HB1xp67 to HB4xp67, which the platform's bar on weak cells had
    taken too: HB4xp67 gives 30 ps at FF for 1.2 times the area of a BUFx2,
    which gives 11. The tree stage then put in 5,853 cells, and the tile
    ended at 76.0% in place of 77.7%. They stay barred at placement, where
    with ideal clocks they only stood in for buffers on long wires.

Timing on routed wires
    The first detailed route reported hold at -34 ps (SS) and the clock tree
    65 ps faster than at global route. That session had called
    ``extract_parasitics`` without ``-for_timing``, which leaves the timer
    with no wires at all; the figures were those of an unwired design. The
    stages now time routed wires with ``-for_timing``, and the final stage
    reads back its own SPEF. On real wires the routed tile missed hold at a
    few input and scan ends, and the router's repair round (939 hold cells)
    mended them.

Global-route capacity
    The platform's 25% reserve on every layer gave no overflow at the first
    route, with 22% (M2) to 38% (M4) of the tracks in use and 87% to 88% in
    the tightest gcell, so it stays.

Not checked
-----------

No sign-off run yet: DRC, LVS, IR drop, power and sign-off's own extraction
are open. The views are written from the router's extraction. Antenna repair
runs and finds nothing, since the kit states no antenna rules. The stage
checks were each seen to fail on a real fault in this run (supply pins on no
net, hold after routing, the top's overflow), not on a prepared bad input.
