Top east zone and the first routed top
======================================

The first global route of the top overflowed in the east zone, because the
output logic (merger, result queues, staging and read buffers, readout) did
not fit the 20 um logic band and spread into the SRAM channel. This run
redesigned the east zone, kept the tile outline, and took the top through
detailed routing, fill, the final files, the merged GDS and the views.
Figures rest on the tile's timing views and the SRAM's typical-only model, so
the hierarchy figures are estimates.

What ran::

    make groute-top          # floorplan to 4_groute; fails on the overflow below
    make droute-top final-top build/flow/djt_top/views/djt_top.lef check-floorplan-top

Floorplan
---------

The tile stays at 82.134 x 153.090 um. The east zone grows from 154.75 to
177.75 um, and the strips take up the height that the 1.4:1 outline then
needs.

======================  ===============  ===============
Figure                  Before           After
======================  ===============  ===============
Die                     529.286 x        552.060 x
                        378.180 um       394.320 um
North and south strips  30 um            38.07 um
West strip              10 um            10.08 um
Channels between tiles  12 um            11.898 um
Logic band              20 um            33 um
Shared SRAM channel     20 um            30 um
East channel            15 um            15 um
======================  ===============  ===============

The logic band holds the output logic but the SRAMs' own flops: 7,226 um2 of
cells stood east of the tile array after the clock tree in the failing run,
of which 866 um2 were the 2,048 staging and read flops and the 1,024 read
muxes, which leaves 6,360 um2. At half density over the die's height that is
32.3 um, so 33 um. In the shared channel each SRAM brings 523 pins onto its
84 um edge, and its own cells (108 um2 of flops and muxes, with an allowance of
about 40 um2 for hold buffers) take about 4 um at half density behind the
2 um keep-out. The two strips of these cells leave 18 um of the 30 um for the
words that cross the channel and run along it.

Placement now puts each SRAM's staging flops (with their inverters) and read
muxes and flops beside its own pins, at the height of the pins they serve,
after global placement and again after the incremental one (about 4,000
cells). The merger's words and the read words then run long, 256 wires an
SRAM, where before the 512 pin wires of each SRAM did. The tiles stand on a
0.144 um grid in x and the SRAMs on a 2.16 um step in y, since the router
found no access to 7,993 pins of the tiles and SRAMs that lay off the top's
tracks (``DRT-0073``).

What was decided
----------------

Buffers against crosstalk
    The repairs on the global routes put in 26,650 buffers on 24,534 nets
    (``Found 29628 net(s) into or over blocks that need sharper edges``).
    Sign-off times without crosstalk, so the hook of the global-route stage
    turns these cures off (see the tools' README); the same repair then put
    in 6 buffers.

Clock tree
    With global routes the trunk wires of up to 230 um detoured around the
    tiles, and the tree read 80 ps later and with 109 ps of skew (658 ps of
    insertion at SS). A buffer at least every 80 um kept the tree at 639 ps
    and 66 ps of skew on the same routes (60 um gave 701 ps and 57 ps). The
    AXI tree then came out 420 ps ahead of the core's, so its delay chain may
    now take 24 buffers (ends 1.9 ps apart).

Merger in the channel
    With the SRAM cells at their pins, the merger's last stages followed the
    write data into the shared channel (OA332 and capture flops at x 445 to
    468 um). A placement blockage over the middle of the channel kept them in
    the band, but pushed the configuration and watch logic into the centre
    channel, and the first route overflowed on 1,437 tracks. The blockage was
    dropped.

Port buffers
    The clock-tree stage failed its port check on ``l1a_valid``, whose buffer
    the repair had folded into logic. The placement hook asks every port to
    keep its buffer.

Routing reserve
    With a quarter of each layer kept back, 85 gcells stayed crowded (52 of
    them vertical in the shared channel beside the middle SRAMs), all with
    free tracks. A tenth is kept back now. A region adjustment over the
    channel only cut capacity further (3,170 gcells), since it adds to the
    layer's.

Results
-------

==========  ========  ========  =========  ========  ==========  =============
Stage       WNS (ps)  TNS (ps)  Hold (ps)  Cells     Area (um2)  Overflow
==========  ========  ========  =========  ========  ==========  =============
2_place     +55.9     0         (ideal)    107,250   12,973
3_cts       +2.9      0         +6.3       122,190   13,930
4_groute    +4.1      0         +8.1       126,970   14,236      19 gcells
5_droute    +4.5      0         +10.3      128,082   14,299      0 DRC markers
6_final     +4.5      0         +10.3      128,082   14,299
==========  ========  ========  =========  ========  ==========  =============

Before (first run): 4_groute at -79.4 ps and 152,530 cells, with 2,127
tracks of overflow on 1,747 edges. SLVT is 7.4% of the cells. The routed top
has 1,533,661 um of signal wire.

======================================  ============  ============
Clock at 5_droute                       SS            FF
======================================  ============  ============
``clk`` insertion at the top's regs     596.5 ps      316.1 ps
``clk`` skew at the top's registers     54.6 ps       31.9 ps
``axi_aclk`` insertion                  583.8 ps      303.0 ps
Slew at the clock pins, TT              26.9 ps
======================================  ============  ============

==============  =============
Stage           Wall time (s)
==============  =============
1_floorplan     3
2_place         43
3_cts           66
4_groute        43 (fails)
5_droute        57
6_final         40
GDS             41
Views (3)       about 27
==============  =============

OpenROAD's extraction of the top's ``final.def``, read back with
``read_spef``, left no net in part and gave no STA-1650 (20 driver pins had
no parasitics at all; these were not looked at further). The merged GDS holds
the tile's layout (190 cells under ``djt_top``), and the floorplan check
passes.

What fails
----------

Global routing ends with 19 crowded gcells, each one track over the
reserved capacity: 17 vertical in the shared channel beside the middle SRAMs
and two at the east ends of the strips. The router reports free tracks on
every one (``GRT-9010``, 20 edges). The stage's check fails on them, so
``make`` stops at 4_groute, and ``droute-top`` was run on its saved
database. Detailed routing then ends with no DRC marker. More rounds of the
incremental route (150 and 400) left 14, and a fresh route of all nets left
2 but took setup from +2.9 to -34.4 ps. Insertion at 4_groute reads 674 ps,
over the specification's 650 ps, on estimated routes; the routed tree reads
596.5 ps.

Not checked
-----------

No sign-off check ran on the top, and skew and insertion across the
hierarchy were not timed flat. The hold repair on global routes still adds
5,000 to 8,000 buffers on top of the tree stage's. In this run only 87 ends
missed hold before it, by 0.02 ps at most, and it put in 5,420 buffers; a
trial with no margin put in 9,000, so the cause is not yet known.
