Project checks on the routed levels
===================================

The sign-off command does not trace scan chains, look for unknown outputs,
time the tiles and the top together or judge the power ratios, so the
project has short checks of its own for these. This run took all six of them
first through the placed netlists of both levels, while the top had no clock
tree, and then through the first routed netlists (``final.v``, ``final.def``)
with their extracted parasitics (``final.spef``), once both levels had them.
The make targets pick the routed files as soon as both levels have them.

What ran::

    make -k checks        # check-scan check-xstate check-timing check-mix check-power
    make test-checks      # each check against its bad input in tests/cases

The targets are in ``checks.mk``. Each check prints one ``FIGURE`` line per
figure and a verdict, and exits non-zero on a miss or on anything it could
not compute. The simulator and the layout tool are named in
``tools/tools.mk``. The timing, power and mix checks copy their inputs into
their build folders first, because the flow rewrote the placed netlists
twice while the first power run was going, and that run read a netlist
other than the one it had simulated.

Results
-------

===========================  =========================  ==========  ===========  ===========  ========
Check                        Figure                     Limit       Placed       Routed       Wall time
===========================  =========================  ==========  ===========  ===========  ========
Scan shift, tile             chains, flops on them      4, all      4, 13,280    4, 13,280    3 s
Scan shift, top              chains, flops on them      21, all     21, 123,679  21, 123,679  15 s
Four-state RTL               unknown control outputs    0           0 (RTL)      0 (RTL)      4 s
Flat setup, functional       WNS at SS                  >= 0        +38.9 ps     +4.5 ps      87 s
Flat hold, functional        WNS at FF                  >= 0        -25.3 ps     +7.7 ps
Clock skew                   spread at SS               <= 120 ps   no tree      54.6 ps
Insertion delay              latest arrival at SS       <= 650 ps   no tree      596.5 ps
Clock gating                 flops behind gates         >= 90%      96.1%        96.1%        2 s
SLVT share                   cells                      <= 28%      8.3%         8.2%
Tile utilization             cells and taps over core   reported    70.5%        75.8%
Idle power                   idle over full load        <= 15%      not valid    7.8%         14 min
Quarter-load power           quarter over full load     <= 40%      not valid    33.8%
===========================  =========================  ==========  ===========  ===========  ========

The placed timing had no wires and ideal clocks, and its clock figures ran
on nets without a tree (21.6 ns of arrival at SS), so those two checks
failed there as they must. The placed power figures are not valid for the
reason given under Power.

Scan shift
----------

The testbench ``scripts/scan_shift_tb.sv`` holds ``scan_en`` high, shifts a
random pattern into every chain and reads every ``scan_out``. The flops start
unknown in the simulator, so the first cycle in which a chain's output is
known gives the number of flops on it. For the next 256 cycles the output
must repeat the input that many cycles back, either as it is or inverted.
Because the SDFH flop has only QN, a chain inverts once per flop, and it
must show an inversion exactly when its length is odd. The lengths must add
up to the netlist's scan flops, eight tiles included. Both stages gave the
same chains.

=============  =========================  ======  ========
Chains         Run through                Flops   Inverted
=============  =========================  ======  ========
0 to 3, tile   the tile                   3,320   no
0 to 15, top   a pair of tiles            6,640   no
16 to 19, top  the top's core flops       4,337   yes
20, top        the top's AXI-clock flops  91      yes
=============  =========================  ======  ========

Four-state RTL
--------------

``scripts/xstate_tb.sv`` instantiates the top-level testbench unchanged and
samples 14 control outputs (``trig_valid``, ``trig_last``, ``l1a_ready``,
``ro_valid``, ``ro_last`` and the AXI4-Lite ready, valid and response bits) at
every core clock edge from the release of both resets to the end of the run,
mid-run resets included. The runs ``workload``, ``reset_core`` and
``reset_axi`` gave 22,428, 25,116 and 21,588 samples, none of them unknown.

Flat timing and clocks
----------------------

``scripts/check_timing.tcl`` links the top's netlist with the tile's
(``link_design -hier``, which ``read_spef -path`` needs), reads the top's SPEF
and the tile's once for each of ``u_tile0`` to ``u_tile7`` by instance path,
and then the top's constraints of one mode. It runs one session for each mode
and corner (functional at SS, TT and FF, scan shift at SS and FF), because a
pin's arrival property gives the worst over all corners loaded. The routed
figures, in ps:

=================  ========  ========  ========  ========
Mode               Setup SS  Hold SS   Setup FF  Hold FF
=================  ========  ========  ========  ========
func               +4.5      +16.0     +134.9    +7.7
scan_shift         +127.9    +16.0     +425.3    +7.7
=================  ========  ========  ========  ========

The clock figures count all 123,685 register clock pins of both clocks,
106,240 of them in the tiles, and leave out the SRAMs. Skew is the spread of
the late arrivals at each corner, so the derates' own spread between early
and late is left out.

======  ==========  ================
Corner  Skew (ps)   Insertion (ps)
======  ==========  ================
SS      54.6        596.5
TT      39.0        444.0
FF      36.8        363.0
======  ==========  ================

On the placed netlists, setup at SS was +38.9 ps and hold missed by 25.3 ps
at FF, from the staging register ``u_output.u_buffer.staging_q[326]`` into the
SRAM's ``wd_in[70]`` (one flop and one inverter, 32.7 ps). The tree and
routing stages repaired hold at both corners.

Clock gating, Vt mix and utilization
------------------------------------

``scripts/check_mix.tcl`` traces each flop's clock pin back through buffers
and inverters in the DEF and counts the flop as gated when it reaches an
ICG. The whole design counts each tile eight times. Routed figures:

==========  =======  =======  =====  =======  ======  ==========
Level       Flops    Gated    Share  Cells    SLVT    SLVT share
==========  =======  =======  =====  =======  ======  ==========
djt_tile    13,280   12,759   96.1%  55,150   4,639   8.4%
djt_top     17,445   16,797   96.3%  106,380  7,854   7.4%
whole       123,685  118,869  96.1%  547,580  44,966  8.2%
==========  =======  =======  =====  =======  ======  ==========

The ungated flops are the valid bits and small control registers, which run
on the free clock by design, and the AXI slave's handshake state. The tile
utilization is reported and not judged, since the specification gives only
the starting figure of 68%, which the floorplan check holds.

Power
-----

``scripts/check_power.sh`` runs the bench's ``workload``, ``quarter`` and
``idle`` runs on the netlists, each with every signal dumped by the
simulator's own option, and cuts each dump to the load window that the run
prints (``load_start_ns`` to ``load_end_ns``) and to the pins of the design
with ``scripts/vcd_window.c``. A full dump of the workload is 7.2 GB, most of
it the inner wires of the cell models, and the cut leaves about 0.8 GB. Power
is then read at the typical corner, with the parasitics once routed. At
least 95% of the pins must take their activity from the dump.

The routed figures at TT, in mW, with every pin but 0.4% annotated in each
run:

==========  ==================  =====  =====  ==========  =====
Run         Window (ns)         Cells  Clock  Sequential  Share
==========  ==================  =====  =====  ==========  =====
workload    147 to 995          395.4  80.4   209.7       100%
quarter     147 to 995          133.5  34.9   64.9        33.8%
idle        147 to 1,071        30.9   18.3   10.2        7.8%
==========  ==================  =====  =====  ==========  =====

Cells is the standard-cell power, clock network included. The eight SRAMs
add 30.3 mW in every run, from their typical-only view, so that figure is
an estimate.

The first placed run gave an idle power of 44.1% and a quarter load of
58.3% of full load. Its sequential power at idle was 435 mW, although 1,150
of the 1,341 clock gates had a stopped output in the dump and the flops
behind them showed no clock edge. The power session had propagated the
clocks, and the timer then gave every register clock pin the full activity
of its clock, whatever the dump said. With the clocks left ideal, the same
placed idle dump gave 13.2 mW of standard-cell power, of which 10.4 mW was
sequential. The power script now leaves the clocks ideal, and the routed
figures above come from it.

==================  =========================  ==========================
Placed, idle        Clocks propagated          Clocks ideal
==================  =========================  ==========================
Sequential          435.1 mW                   10.4 mW
Clock network       184.6 mW                   1.0 mW
Standard cells      621.5 mW                   13.2 mW
==================  =========================  ==========================

Refusals
--------

Each check was seen to fail on a bad input kept in ``tests/cases``. The make
target looks for the check's failing verdict and for the line that names the
fault.

===================  ================================================  =====================================================
Check                Bad input                                         Line that refused it
===================  ================================================  =====================================================
Scan shift           SI of the tile's first scan flop tied low         ``chain 3: output departs from the input ... the chain is broken``
Scan shift           an inverter put into the link to that flop        ``chain 3: 3320 flops but the output is inverted ...``
Four-state RTL       the AXI slave's ``bvalid_q`` left out of reset    ``s_axi_bvalid unknown in 5282 cycles``
Flat timing          40 buffers ahead of a tile flop's data input      ``miss: setup slack ... in func at SS``
Clock skew           40 buffers in a tile flop's clock                 ``miss: skew ... over 120 ps``
Power                a dump that holds none of the design's pins       ``only 0.0% of the pins have the run's activity``
Clock gating, SLVT   every LVT cell of the tile swapped to SLVT        ``... of cells are SLVT, over 28%``
===================  ================================================  =====================================================

All seven cases were refused on the routed netlists. On the routed data the
timing case missed setup by 749.1 ps and skew by 769.8 ps at SS, where the
unchanged netlists pass. On the placed netlists the skew case could not tell
the bad input from the good one, since both missed for want of a tree.

Not checked
-----------

Power leaves the SRAMs out of the standard-cell figure and reports them
beside it. With ideal clocks, the clock pins' slews in the power session are
the timer's for ideal clocks, which may differ from the tree's. The
checks run their OpenROAD scripts in the layout tool; running them in
OpenROAD itself through ``CHECK_PNR`` was not tried. The scan check proves
chain lengths and inversions, not which clock domain a chain holds.

Layouts of the frozen RTL
-------------------------

All six checks ran three times with ``make -k checks``, on the routed tile of
commit c44a539 and three routed tops: that of commit 22fc4ca, that of the AXI
slave fix of commit 45b7dc1, and that of commit aa411a9, whose flow repairs
the ``scan_en`` tree and keeps 10 ps of setup in hand (the tile did not
change). Every check passed each time. Flat timing read each level's
``final.v`` and ``final.spef``, with the tile's parasitics under each of
``u_tile0`` to ``u_tile7``.

===========================  ==========================  =========  =================  =================  =================
Check                        Figure                      Limit      Top of 22fc4ca     Top of 45b7dc1     Top of aa411a9
===========================  ==========================  =========  =================  =================  =================
Scan shift, tile             chains, flops on them       4, all     4, 13,280          4, 13,280          4, 13,280
Scan shift, top              chains, flops on them       21, all    21, 123,687        21, 123,688        21, 123,688
Four-state RTL               unknown control outputs     0          0                  0                  0
Flat setup, functional       WNS at SS                   >= 0       +15.0 ps           +2.0 ps            +15.6 ps
Flat hold, functional        WNS at FF                   >= 0       +7.9 ps            +7.0 ps            +7.9 ps
Flat setup, scan shift       WNS at SS                   >= 0       +135.2 ps          +211.3 ps          +154.2 ps
Flat hold, scan shift        WNS at FF                   >= 0       +7.9 ps            +7.0 ps            +7.9 ps
Clock skew                   spread, SS / TT / FF (ps)   <= 120     52.3 / 38.7 / 35.6 52.9 / 40.0 / 35.1 61.0 / 41.2 / 35.9
Insertion delay              latest arrival, SS          <= 650 ps  614.9 ps           598.0 ps           624.5 ps
Clock gating                 flops behind gates          >= 90%     96.1%              96.1%              96.1%
SLVT share                   cells                       <= 28%     8.3%               7.6%               8.1%
Tile utilization             cells and taps over core    reported   75.5%              75.5%              75.5%
Full-load power              cells, clock, SRAMs (TT)    reported   400.6 mW           401.1 mW           400.1 mW
Idle power                   idle over full load         <= 15%     8.1%               8.1%               8.0% (31.9 mW)
Quarter-load power           quarter over full load      <= 40%     34.0%              34.0%              33.9% (135.5 mW)
===========================  ==========================  =========  =================  =================  =================

The clock figures cover 123,694 registers, 106,240 of them in the tiles. The
clock network takes about 84 mW of the full load and 20 mW at idle. The
SRAMs' 30.3 mW in every run comes from their typical-only view, so the three
power figures are estimates. The worst flat setup paths run from the cone and
track input ports to the feeders' first registers (on the top of 45b7dc1,
``cone_s_cells[439]`` to ``u_feeder_south.g_lane[1].cells_q[151]`` at
+2.0 ps; on the top of aa411a9, ``trk_index[61]`` to
``u_track_feeder.g_group[4].word0_q[13]`` at +15.6 ps). Chains 16 to 19 hold
4,339, 4,339, 4,339 and 4,340 flops, and the check found the inversion that
each length calls for.
