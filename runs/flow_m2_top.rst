Top clock trees and the first global route
==========================================

This run rebuilt the top against the views of the routed tile, built its
clock trees and tried global routing. The trees and their repair pass; global
routing ends with overflow in the east zone, so the top stops at 4_groute.
Figures at 3_cts rest on parasitics estimated from placement, and the tile's
side on its timing view, so the hierarchy figures below are estimates.

What ran::

    make ci-flow        # the tile to 6_final and its views, then the top to 4_groute

Results
-------

==========  ========  ========  =========  ========  ==========  ===============
Stage       WNS (ps)  TNS (ps)  Hold (ps)  Cells     Area (um2)  Overflow
==========  ========  ========  =========  ========  ==========  ===============
2_place     +55.0     0         (ideal)    99,960    12,588
3_cts       +4.7      0         +6.1       116,192   13,728
4_groute    -79.4     -511      +7.7       152,530   16,547      2,127 tracks on
                                                                 1,747 edges
==========  ========  ========  =========  ========  ==========  ===============

======================================  ============  ============
Clock arrivals at 3_cts                 SS, late      FF, early
======================================  ============  ============
``clk`` at the top's registers          515-571 ps    271-317 ps
``clk`` at the tiles' clock pins        265-279 ps    147-159 ps
``clk`` inside a tile, from its pin     about 220-242 ps
``axi_aclk`` at its registers           531-533 ps    277-279 ps
======================================  ============  ============

Adding the tile's own tree to its pin arrival puts the tiles' registers at
about 485 to 521 ps at SS, so the registers of the whole hierarchy lie within
about 86 ps of each other, with 571 ps of insertion at most. Clock slew at
the registers is 26 ps at TT.

===========  =============
Stage        Wall time (s)
===========  =============
1_floorplan  3
2_place      52
3_cts        106
4_groute     84 (failed)
===========  =============

The whole of ``make ci-flow``, the tile included, took 5 min 43 s up to the
failure.

What was decided
----------------

SRAM clocks
    Left on the tree, the SRAMs shared one macro tree with the tiles' clock
    pins. They now come off the tree before it is built and go, through a
    BUFx4 of their own, onto the nearest ungated leaf of the core tree, 18 to
    124 um away. Hung on the leaf without that buffer, SRAM 7 saw 411 ps of
    slew at TT and slowed the formatter's registers on the same leaf by
    about 70 ps.

AXI tree
    The tree builder delayed the AXI tree by 183 ps on its own, and still
    left it 200 ps ahead of the core tree at SS, which cost the crossings
    hold. Eight BUFx4 at its root now bring its mean arrival to the core's
    (from 199.8 to -0.1 ps of difference, in steps of about 25 ps).

Input hold
    The first tree stage put in 19,517 hold buffers and still missed hold by
    99 ps. Every cone and track input has a hold budget of 0 against the
    mean clock arrival, and the feeder registers, behind their lane gates,
    sit about 50 ps after that mean at FF, with 30 ps more from the early
    and late derates on a 300 ps tree. With the kit's HB cells allowed behind
    the tree (as in the tile) the same stage put in 16,381 cells and met
    hold. The stage added 1,140 um2 of cells, the trees included, mostly on
    the 4,600 cone bits, which the constraints' budget of 0 asks for.

HB cells at placement
    Allowing the HB cells at placement as well took the top's placed WNS from
    +25.8 to -295.8 ps: repair used 5,716 of them there. They are now
    allowed only once the tree stands, and the placed WNS is +55.0 ps.

Why global routing fails
------------------------

Of 3,028 crowded gcells, 1,455 lie in the 20 um channel between the first two
SRAM columns, 962 over those two columns (where only M5 to M7 are free), and
468 at the east end of the centre channel, next to the logic band. Two thirds
are horizontal (M2, M4 and M6, each with 520 to 590 crowded edges), and M7 is
10% used. Six SRAMs face the shared channel with 523 signal pins each, and
their inputs carry hold cells, while the staging registers and the 1,024-bit
read buffer sit in the same channel. At the centre channel the placer has
spilled merger logic out of the 20 um logic band. The detours that the
overflow forces cost setup (-79 ps) and the repair put 36,000 cells in at
this stage.

This needs a floorplan decision rather than a router setting: a wider shared
SRAM channel and logic band (both change the die width, and through the
1.4:1 outline the tile's), or the staging and read-buffer registers of each
SRAM column moved next to its own pins. No route settings were swept.

Not checked
-----------

No detailed route, fill, GDS or hand-off views of the top exist. Hierarchy
skew and insertion were not timed flat; the figures above add the tile's own
tree to its pin arrival.
