Tile fixes after the first sign-off run
=======================================

The first full sign-off run on the routed tile failed four checks: half the
nets had no parasitics, LVS found the GDS unlike the database, two ports met
logic without a buffer, and hold missed at a few scan-in ends at FF. This run
rebuilt the tile from the floorplan with the fixes below and ran the four
checks again, each on the rebuilt tile.

What ran::

    make tile
    signoff run signoff/djt_tile.toml --only parasitics,slack,electrical,lvs --out build/flow/signoff_try

Parasitics
----------

The timer's log had 1,001 warnings of this kind, and 29,023 of 57,535 nets
were annotated in part only::

    [WARNING STA-1650] .../FF.spef line 221996, net u_config.cfg_addr_q\[2\]$_DFF_P_ not found.

The ``$`` in the name was not the cause. The scan swap deleted each flop and
made its SDFH twin under the name that the timer prints, in which the
brackets are not escaped (``u_close.res_data_q[47]``), while every other
instance keeps the escaped name that reading the netlist gave it
(``g_join\[0\].u_join...u_icg``). Our DEF writes the names as stored, OpenROAD
reads them so, and its SPEF writer then escapes the brackets, so that its own
reader no longer finds the flops (nor any net that couples to one of their
pins). We saw this by extracting the old DEF in OpenROAD and reading the SPEF
back with ``read_def`` and ``read_spef``: 1,001 warnings and 29,023 nets in
part. Stripping the ``$`` alone, tried first, left the same count. Escaping
the brackets of the flops in a copy of the DEF brought it to none.

The swap now makes each new flop under the database's own name, through
OpenDB. The floorplan also drops the cell-type suffix after a ``$`` from
every name (``u_close.res_data_q[47]$_SDFFE_PP0P_`` becomes
``u_close.res_data_q[47]``), so that the registers carry the names of their
bits. The final stage fails on any name with a ``$`` and on any instance name
with an unescaped bracket. On the old database that check gave::

    old_6_final: FAIL 13390 inst names hold '$', such as {g_join[0].u_join.cone_drops_q[0][0]$_SDFF_PP0_} ...
    old_6_final: FAIL 13368 instance names hold an unescaped bracket, such as {g_join[0].u_join.cone_drops_q[0][0]$_SDFF_PP0_} ...

With the new tile, OpenROAD's extraction of ``final.def`` read back with no
STA-1650 and 0 nets in part (9 unannotated drivers, all unused outputs of
adder cells). Sign-off's parasitics check passes.

GDS and DEF
-----------

``make ci-flow`` builds ``views-tile``, whose rule depends on ``final.def``
only, so the final stage ran again and the GDS stayed from the run before.
The final stage and the GDS merge are now one rule with both files as its
targets. The merge keeps pins on datatype 251, which is the platform's layer
map and what sign-off's trace reads as pin metal; LVS passes with it (7 of 7
items, ``gds/wires`` and ``gds/cells`` among them).

Port buffers
------------

``cfg_valid`` met a clock gate and ``trk_xid[4]`` a logic gate. Placement now
puts a buffer on every port after the chains are stitched (675 input and 110
output buffers, BUFx3), and every stage from the clock tree on fails if a
port that switches meets anything but buffers and inverters. That check
failed on the old database on exactly these two ports. Sign-off's
electrical check passes.

Hold at the scan-in ends
------------------------

The 17 misses (up to -11 ps at FF, from ``scan_in[0]`` to an SI pin) were
read on the half-annotated SPEF, which left the short scan-in wires
unloaded. The flow's hold repair covers these paths (the scan-in pins carry
HB cells), and with full parasitics sign-off's slack check passes in both
modes at every corner: hold +7.4 ps at FF.

Results
-------

==========  ========  ========  =========  =======  ==========  ===========  ========
Stage       WNS (ps)  TNS (ps)  Hold (ps)  Cells    Area (um2)  Utilization  Overflow
==========  ========  ========  =========  =======  ==========  ===========  ========
2_place     +16.2     0         (ideal)    49,592   8,447       70.5%
3_cts       +13.2     0         +5.6       55,188   8,970       74.8%
4_groute    +8.0      0         +5.3       56,283   9,033       75.3%        0
5_droute    +11.5     0         +7.7       57,221   9,087       75.8%        0
6_final     +11.5     0         +7.7       57,221   9,087       75.8%
==========  ========  ========  =========  =======  ==========  ===========  ========

The router ends with 0 DRC markers. SLVT is 8.4% of the cells. The clock at
5_droute: insertion 256 ps (SS) and 134 ps (FF), skew 23.1 ps and 15.7 ps,
slew 25 ps at TT.

==========  ========  ========  ================
Check       Before    After     Figure after
==========  ========  ========  ================
parasitics  FAIL      PASS      every net annotated
lvs         FAIL      PASS      7 of 7 items
electrical  FAIL      PASS      13 of 13 items
slack       FAIL      PASS      setup +15.5 ps, hold +7.4 ps
==========  ========  ========  ================

==============  =============
Stage           Wall time (s)
==============  =============
1_floorplan     1
2_place         15
3_cts           22
4_groute        15
5_droute        18
6_final         9
GDS             9
==============  =============

Not checked
-----------

Only those four checks ran; the whole sign-off run is the next step. The
outline is now a fixed figure of the plan rather than derived at each run,
since the top's new east zone would otherwise change it; the tile rebuilt
from it was identical to this run's (same DEF, netlist and views).
