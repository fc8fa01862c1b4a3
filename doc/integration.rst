quail-djt integration notes
===========================

The chip places quail-djt as one hard block, ``djt_top``. It contains the
eight hardened tiles ``u_tile0`` to ``u_tile7``, the eight
``fakeram7_256x256`` SRAMs of the readout buffer and the top's own logic.
Seen from outside, it is a rectangle with pins on all four edges and its
supply pins on M9. It takes two synchronous clocks, two resets and a scan
interface. The functions behind the ports are specified in the quail-djt
interface document, and these notes cover only what placing and connecting
the block needs. Figures of the layout come from the routed top of commit
b5c7b43 (``final.def``) unless a section names another run.

Outline and pins
----------------

The die is 552.060 x 394.320 um (217,688 um2, 1.4:1), with its origin at the
lower left corner and the core 0.54 um inside every edge. Its signals are
routed on M2 to M7 and its power on M1 to M9. The abstract LEF is written with
the occupied layers bloated, so it covers each of M1 to M9 with one
obstruction over the whole outline, and the chip routes no signal across the
block on those layers. Pin positions below are for R0.

North and south pins lie on M3 and M5, and west and east pins on M4 and M6.
No pin is on M7. Each tile's two cone lanes enter right above (or below) that
tile, so that the feeder of a lane lies straight between its pins and the
tile. Positions are the pin centres along their edge, in um.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layers
     - Pins
     - Position
   * - Cones, north
     - ``cone_n_*``
     - north
     - M3, M5
     - 2,381
     - x 12.0 to 369.9 (lanes over tiles 0 to 3), ``cone_n_xid`` and
       ``cone_n_last`` at x 182.5 to 195.3
   * - Cones, south
     - ``cone_s_*``
     - south
     - M3, M5
     - 2,381
     - x 11.4 to 369.9 (lanes under tiles 4 to 7), ``cone_s_xid`` and
       ``cone_s_last`` at x 183.8 to 197.8
   * - Track counts, lanes 0 to 7
     - ``trk_valid``, ``trk_index``, ``trk_count``
     - west
     - M4, M6
     - 128
     - y 354.1 to 365.9
   * - Track counts, lanes 8 to 15
     - as lanes 0 to 7
     - west
     - M4, M6
     - 128
     - y 27.7 to 40.9
   * - Track framing
     - ``trk_xid``, ``trk_last``
     - west
     - M4, M6
     - 13
     - y 157.2 to 237.1
   * - AXI4-Lite
     - ``s_axi_*``
     - west
     - M4, M6
     - 106
     - y 157.7 to 237.1
   * - Clocks, resets, scan enable
     - ``clk``, ``axi_aclk``, ``rst_n``, ``scan_en`` on M4,
       ``axi_aresetn`` on M6
     - west
     - M4, M6
     - 5
     - y 196.5 to 198.2
   * - Scan chain ends
     - ``scan_in[20:0]``, ``scan_out[20:0]``
     - west
     - M4, M6
     - 42
     - y 157.5 to 203.6
   * - Trigger
     - ``trig_*``
     - east
     - M4, M6
     - 66
     - y 194.9 to 248.2
   * - Level-1 accept and readout
     - ``l1a_*``, ``ro_*``
     - east
     - M4, M6
     - 81
     - y 149.8 to 168.5
   * - Supply
     - ``VDD``, ``VSS``
     - top face
     - M9
     - 2
     - 26 stripes each, see Power

That is 5,331 signal pins and two supply pins, as the DEF counts them. The
centre of the west edge (y 157 to 238) holds everything that is not a track
lane, because the clock trunk starts there and runs east along the centre
channel.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - 735 ps, rising at 0, falling at 367.5 ps
     - 10 ns, rising at 0
   * - ``axi_aclk``
     - 1,470 ps, rising at 0, falling at 735 ps
     - 10 ns, rising at 0

Both clocks are defined at their ports, with no source latency, and both
rise at time 0. The chip makes ``axi_aclk`` by dividing ``clk`` by two, and
must deliver the two to the pins with their rising edges together. Paths
between the two domains are timed as ordinary single-cycle paths with no
synchronizer, and the only margin for a phase error between the pins is the
uncertainty of the constraints (22 ps for setup, 8 ps for hold). In scan
shift both pins run at the same 10 ns, so ``axi_aclk`` is not divided there.
Each clock pin is taken to be driven by a ``BUFx2_ASAP7_75t_L``.

The block builds its own trees from the pins, a trunk along the centre
channel with taps to the strips, the tiles and the east zone, balanced
against the insertion delay inside the tile. Its limits are an insertion
delay of 650 ps from the port to the latest register and 120 ps of skew
over every register of both clocks, tiles included. The flat timing check
(``make check-timing``) on the layout of commit b5c7b43 gave these figures
over 123,694 register clock pins, 106,240 of them in the tiles:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest arrival (ps)
     - Skew (ps)
     - Mean arrival, ``clk`` (ps)
     - Mean arrival, ``axi_aclk`` (ps)
   * - SS
     - 581.5
     - 44.6
     - 521.6
     - 536.9
   * - TT
     - 440.8
     - 35.8
     - 394.2
     - 400.1
   * - FF
     - 363.1
     - 35.3
     - 321.7
     - 320.5

The mean arrivals are taken over the clock pins of the top's own registers
and SRAMs (17,367 for ``clk``, 95 for ``axi_aclk``), midway between early and
late, as the port budgets below count them. They were read in a timing
session on the same layout and change with every layout. The hand-off
Liberty views carry each layout's own. The SRAMs' clock pins are left out of
the latest arrival and the skew above. The latest of them, that of the
eighth SRAM, is reached 644.9 ps after the port at SS, midway between early
and late.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
so the block's own clock insertion is not part of it. As an example, a cone
bit may reach its pin up to 330 ps after the clock edge reaches our registers
on average, which at SS is about 850 ps after the edge at the ``clk`` pin.
Every input is taken to be driven by ``BUFx2_ASAP7_75t_L`` and every output
to drive 5 fF. This driver and load are our own assumption for an on-chip
neighbour. Every minimum delay is 0, so the neighbour must hold its data
until the mean clock arrival at our registers. Budgets are the time left to
the outside, in ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Functional, in
     - Functional, out
     - Scan shift, in and out
   * - Cones
     - ``cone_n_*``, ``cone_s_*``
     - ``clk``
     - 330
     - none
     - 2,000
   * - Track counts
     - ``trk_*``
     - ``clk``
     - 370
     - none
     - 2,000
   * - Trigger
     - ``trig_*``
     - ``clk``
     - none
     - 295
     - 2,000
   * - Level-1 accept and readout
     - ``l1a_valid``, ``l1a_xid``, ``ro_ready`` in, ``l1a_ready``,
       ``ro_valid``, ``ro_last``, ``ro_data`` out
     - ``clk``
     - 295
     - 295
     - 2,000
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_aclk``
     - 735
     - 735
     - 2,000
   * - Scan chain ends
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 100
     - 100
     - 2,000
   * - Resets
     - ``rst_n``, ``axi_aresetn``
     - none
     - at most 735 from the pin, no hold check
     - none
     - as functional
   * - Scan enable
     - ``scan_en``
     - none
     - held at 0
     - none
     - held at 1

The cone, track, trigger, readout and AXI budgets are the specification's.
The scan ends carry data only while the chains shift, so in the functional
mode they get a small budget that leaves the whole cycle to the long runs
from the far tiles. In scan shift every port but the resets and ``scan_en``
gets a fifth of the 10 ns period, the functional ports included, which hold
their values while the chains shift. The resets are asynchronous, and their
bound keeps each reset net within one core cycle of its pin.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer inside the block, so the chip may release them at any
time. A reset must be held for at least four cycles of its clock, with the
clock running. Every flop but the synchronizers' takes a synchronous reset,
and the clock gates are forced open during reset, so that reset reaches
every flop behind them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Outputs held low
     - Open again after the release
   * - ``rst_n``
     - ``clk``, and again on ``axi_aclk`` for the AXI address channels
     - ``trig_valid``, ``ro_valid`` and ``l1a_ready`` from the assertion;
       ``s_axi_awready`` and ``s_axi_arready`` as the interface's section
       Resets gives
     - 9 rising edges of ``clk`` for the trigger and readout ports; the AXI
       address channels as the interface's section Resets gives
   * - ``axi_aresetn``
     - ``axi_aclk``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``, as the interface's section Resets
       gives
     - as the interface's section Resets gives

The core reset leaves its synchronizer on the second edge after the release
and is then pipelined out to the tiles, where the farthest flops see it six
cycles later. The ports open one cycle after that, on the ninth edge. The
engine then watches the three input streams and chooses its first
crossing within about 50 cycles. The trigger stream begins with that
crossing's record, and words of earlier crossings are dropped without being
counted.

While the core is in reset, the cone and track inputs are ignored and need
not stop, a Level-1 request is not taken, an AXI transfer already accepted keeps
its own answer unless its request reaches the registers in reset, and a
readout response under way is cut off. The data outputs are not specified while their valid is low.
An AXI reset alone drops the transfer under way and leaves the settings, the
counters and the engine as they were, so the trigger stream goes on. The
section Resets of the quail-djt interface gives the full rules.

Power
-----

The grid ends in an M8 and M9 mesh, and the block's supply pins are its M9
stripes, which run the full height of the die. The chip connects its bumps
or its own grid to these stripes. The bump pitch and sites are not in the
repository.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - ``VSS`` centres
     - ``VDD`` centres
     - Pins
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - x = 4.54 + 21.6 k, k = 0 to 25
     - x = 7.14 + 21.6 k, k = 0 to 25
     - yes, y 0.531 to 393.669
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um
     - y = 4.54 + 21.6 k, k = 0 to 18
     - y = 7.14 + 21.6 k, k = 0 to 17
     - no

The grid script gives both layers a 1.0 um gap between the two nets and an
offset of 4.0 um, which counts from the core corner at (0.54, 0.54) to the
centre of the first ``VSS`` stripe. Below them the top has M7 straps of
0.544 um at a 10.8 um pitch, which land on the tiles' M6 pins, and M5 and
M6 straps at a 5.4 um pitch.

The static drop limit is 3% per rail, shared out between the levels because
their drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured
   * - ``djt_tile``
     - 0.8%
     - 5.6 mV
     - 0.47%
   * - ``djt_top``
     - 2.2%
     - 15.4 mV
     - 0.77%
   * - Both
     - 3.0%
     - 21.0 mV
     - 1.24%

The measured figures come from the whole sign-off runs of the tile of
commit c44a539 and the top of commit aa411a9. The sign-off analysis holds
every M9 pin at the supply, so any drop ahead of those pins is the chip's.
It also takes the power of the sign-off command's own workload, with 5 mW for
each SRAM, and not the full load below. The drop at full load has not been
analysed.

At full load (all 16 lanes valid every cycle, with matching track words) the
testbench's workload gave 400.1 mW of standard-cell power at TT, clock
network included, and the eight SRAMs add 30.3 mW (``make check-power`` on
the tile of c44a539 and the top of aa411a9). At the TT supply of 0.7 V, the
nominal voltage in the headers of the kit's TT Liberty files, that is
I = P / V = 400.1 mW / 0.7 V = 572 mA for the cells, and 615 mA with the
SRAMs. Idle power is 8.0% and quarter load 33.9% of the full load. No power
has been computed at SS or FF.

Scan
----

Every flop is a scan flop but the six flops of the three reset
synchronizers. There are 21 chains, with their ends on the west edge.
``scan_en`` is held at 1 while the chains shift at 100 MHz (10 ns on both
clocks) and at 0 in functional use. It drives the scan enable of every scan
flop and the test enable of every clock gate, through its own buffer tree.
It is a constant in both modes of the constraints, so its own switching is
not timed, and the time it needs to settle is not in the repository.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Flops
     - Output
   * - 0 to 15
     - chain c enters tile 2p and leaves tile 2p+1, with p = c div 4, and
       runs through chain c mod 4 of each
     - 6,640
     - as shifted in
   * - 16 to 18
     - the top's flops on ``clk``
     - 4,339
     - inverted
   * - 19
     - the top's flops on ``clk``
     - 4,340
     - as shifted in
   * - 20
     - the top's flops on ``axi_aclk``
     - 91
     - inverted

The chains hold 123,688 flops, and a full load takes 6,640 shift cycles
(66.4 us at 100 MHz). The scan flop has only an inverted output, so a chain
inverts once at every flop, and its output is inverted when its length is
odd. The lengths and inversions are those that ``make check-scan`` found on
the netlists of commit b5c7b43. Chains are stitched by location in each
layout, so the order of the flops on them changes with the layout.

SRAM model
----------

The readout buffer uses the kit's ``fakeram7_256x256`` (33.25 x 84 um, pins
on M4). The kit gives it an abstract LEF and one typical Liberty view, which
also serves the slow and fast corners, and ships no layout. The constraints
derate its delays by 10% either way for that reason. Every figure that
includes the SRAMs is therefore an estimate: the slow and fast timing of the
paths into and out of them, the power (30.3 mW for the eight), the IR drop
(5 mW each) and the top's own Liberty views. The merged GDS holds the SRAM
as an empty cell, so a real memory of the same outline and pins must take
its place, and those figures must then be redone.

Views and rebuilding
--------------------

.. list-table::
   :header-rows: 1

   * - View
     - Command
     - Files
   * - Layout of both levels
     - ``make tile top``
     - ``build/flow/djt_tile/`` and ``build/flow/djt_top/``: ``final.gds``,
       ``final.def``, ``final.v``, ``final.spef``, ``final.sdc``
   * - Hand-off set
     - ``make handoff``
     - ``build/flow/handoff/djt_top/`` and ``build/flow/handoff/djt_tile/``:
       GDS, netlist, SPEF, SDC, abstract LEF and Liberty at SS, TT and FF
   * - Power at idle, quarter and full load
     - ``make power-reports``
     - ``build/power/power_workload.rpt``, ``power_quarter.rpt``,
       ``power_idle.rpt`` and ``summary.rpt``
   * - Sign-off
     - ``make signoff``
     - the sign-off command's reports for both levels, then equivalence and
       the project's own checks

Make rebuilds every level whose sources are newer than its files. The top's
Liberty views and its hand-off SDC come from the functional constraints, and
the views are written without the input drivers, so that the chip's timer
counts its own. The scan shift constraints stand in
``constraints/djt_top_scan_shift.sdc``. The tools behind each step are
listed in ``tools/README.rst``.

Open items
----------

The README's Status and ``signoff/pending`` carry the current state. In
short:

* No whole top run has ended in SIGNOFF PASS on the current layouts, so the
  design is not signed off and no release is named.
* The 28-cycle trigger latency holds as the interface states it in every run
  of the testbench: in ordinary traffic, under lost cones and track words
  next to crossing ends, at full load and after jumps of up to 13 crossings.
* A tile whose own lanes and markers show nothing of a crossing is taken to
  have an empty result once some stream shows the crossing two after it, so
  the records of crossings that one cone edge and the track stream skip no
  longer wait for that edge's tiles (``blind_edge``, ``blind_lanes``).
* A commit stays pending until every tile has closed the crossings before C,
  so a second commit can wait somewhat longer after long jumps.
* After an AXI reset has dropped a held commit's response, settings written
  in the meantime reach the engine only with a later ``COMMIT``, and a
  ``COMMIT`` written while the held one waits joins it, so software that
  resets the AXI side alone should write ``COMMIT`` again once its settings
  are in.
* F is the newest crossing seen after a core reset plus two, so a jump right
  after the start can reach F before the tiles know it, and F's first words
  in a tile could be discarded. This was found by reading the RTL and has
  not been run.
